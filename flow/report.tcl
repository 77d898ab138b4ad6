# Placed timing of one mode at the slow corner

source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)

read_views slow
read_db $build/$stage.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Summary and the worst paths by endpoint
set report $build/reports/timing_${stage}_$mode.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Timing: %s at %s, WNS %.1f ps, TNS %.1f ps" $mode $stage $wns $tns]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
