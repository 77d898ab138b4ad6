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
puts "Timing: $mode at $stage, WNS [format %.1f [sta::worst_slack_cmd max]] ps, TNS [format %.1f [sta::total_negative_slack_cmd max]] ps"
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
