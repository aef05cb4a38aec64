differs  u_tap.dr_shift[30]   unexpected
of them not in eco/ccv_eco1/changed_points.txt
