# laypnr settings that plain OpenROAD lacks, called by the flow's run_hook

proc hook_setup {} {
    set_effort normal
}
