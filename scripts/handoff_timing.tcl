# Worst setup and hold slack of each corner, for the hand-off SDC's comparison
proc worst_slack_at {corner side} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "handoff_timing: no $side path at the $corner corner"
    }
    return [expr {1e12 * $worst}]
}

proc write_worst_slacks {file mode corners} {
    set out [open $file w]
    foreach corner $corners {
        set line [format "handoff_timing: mode %s corner %s setup %.3f hold %.3f" $mode $corner \
            [worst_slack_at $corner max] [worst_slack_at $corner min]]
        puts $out $line
        puts $line
    }
    close $out
}
