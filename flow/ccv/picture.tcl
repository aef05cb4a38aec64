# Layout picture of the final ccv level for the README, drawn from its DEF in openroad with
# QT_QPA_PLATFORM=offscreen: PICTURE_DEF and PICTURE_PNG name the files.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, clock nets and the signal routing; the supply grid, the M7 bands and fill would
# hide the design.
set options {}
foreach {control value} {
    {Nets/Power} false {Nets/Ground} false
    {Blockages/Routing} false {Blockages/Placement} false
    {Layers/M8} false {Layers/M9} false
    {Instances/Physical/Fill cell} false
    {Misc/Instances/Names} false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
