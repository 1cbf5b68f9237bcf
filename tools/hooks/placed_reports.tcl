# FAILING PATHS BY CAUSE
report_failing_paths -format tsv -max_count 200 -file $reports/$mode.failing.tsv

# ROUTABILITY TRIAL
if {$mode eq "func"} {
    lappend figures routable [check_routability -report_file $reports/congestion.rpt]
}
