# Worst setup and hold slack of each corner, for the repair hooks' logs
proc report_corner_slack {step} {
    foreach scene {slow fast} {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts [format "%s, %s corner: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
            $step $scene $setup $total $hold]
    }
}
