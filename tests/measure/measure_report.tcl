# ----------------------------------------------------------------------------
# measure_report.tcl : judge and tabulate the sustained-run measurement
# ----------------------------------------------------------------------------

set latency_limit 5
set rate_goal     3.0
set figures       {offered taken clear header data readback}

if {[llength $argv] < 2} {
    puts "usage: measure_report.tcl REPORT LOG ..."
    exit 2
}
set report_file [lindex $argv 0]
set log_files   [lrange $argv 1 end]
set failures    {}

proc fail {log text} {
    global failures
    lappend failures "[file tail $log]: $text"
}

# ============================================================================
# Read the logs
# ============================================================================

foreach log $log_files {
    set run [file rootname [file tail $log]]
    if {[catch {open $log r} channel]} {
        fail $log "cannot be read"
        continue
    }
    set text [read $channel]
    close $channel

    set bench_pass 0
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -glob -- $line {
            "BENCH PASS*" {
                set bench_pass 1
            }
            "FIGURE cycles_per_event *" {
                set found($run,bench_rate) [lindex $words 2]
            }
            "summary: test workload *" {
                set events [lsearch -exact $words "events,"]
                if {$events > 0} {
                    set found($run,bench_events) [lindex $words [expr {$events - 1}]]
                }
            }
            "MEASURE run *" {
                set found($run,view)    [lindex $words 3]
                set found($run,percent) [lindex $words 5]
                set found($run,seed)    [lindex $words 7]
            }
            "MEASURE cycles *" {
                set found($run,cycles)    [lindex $words 2]
                set found($run,ready_low) [lindex $words 4]
            }
            "MEASURE words *" {
                set found($run,requests) [lindex $words 3]
                set found($run,records)  [lindex $words 5]
                set found($run,offered)  [lindex $words 7]
                set found($run,taken)    [lindex $words 9]
            }
            "MEASURE latency *" {
                set name [lindex $words 2]
                foreach {key value} [lrange $words 3 end] {
                    set found($run,$name,$key) $value
                }
            }
            "MEASURE histogram *" {
                lassign [lrange $words 2 4] name bin count
                set found($run,$name,bin,$bin) $count
            }
            "MEASURE rate *" {
                foreach {key value} [lrange $words 2 end] {
                    set found($run,rate,$key) $value
                }
            }
            "MEASURE errors *" {
                set found($run,errors) [lindex $words 2]
            }
            "MEASURE end" {
                set found($run,end) 1
            }
        }
    }

    # Every line of the report must be there
    set required [list view cycles requests errors end bench_rate bench_events rate,cycles_per_event]
    foreach name $figures {
        lappend required $name,words $name,min $name,mean $name,max $name,beyond
    }
    set missing {}
    foreach key $required {
        if {![info exists found($run,$key)]} {
            lappend missing $key
        }
    }
    if {[llength $missing] != 0} {
        fail $log "missing report lines ([join $missing {, }])"
        continue
    }
    set found($run,complete) 1

    # ------------------------------------------------------------------------
    # Consistency
    # ------------------------------------------------------------------------

    if {!$bench_pass} {
        fail $log "the testbench did not pass"
    }
    if {$found($run,errors) != 0} {
        fail $log "$found($run,errors) monitor errors"
    }
    if {$found($run,requests) != $found($run,offered) || $found($run,requests) != $found($run,taken)} {
        fail $log "requests $found($run,requests), offered $found($run,offered), taken $found($run,taken)"
    }
    if {$found($run,requests) == 0} {
        fail $log "no word passed through"
    }
    if {$found($run,rate,events) != $found($run,bench_events)} {
        fail $log "$found($run,rate,events) events at the port against $found($run,bench_events) checked"
    }
    if {abs($found($run,rate,cycles_per_event) - $found($run,bench_rate)) > 0.0051} {
        fail $log "cycles per event $found($run,rate,cycles_per_event) against the testbench's $found($run,bench_rate)"
    }

    foreach name $figures {
        set count 0
        set sum   0
        set low   ""
        set high  ""
        foreach key [array names found "$run,$name,bin,*"] {
            set bin [lindex [split $key ,] end]
            incr count $found($key)
            incr sum [expr {$bin * $found($key)}]
            if {$low eq "" || $bin < $low} { set low $bin }
            if {$high eq "" || $bin > $high} { set high $bin }
        }
        if {$found($run,$name,beyond) != 0} {
            fail $log "$name has $found($run,$name,beyond) words beyond the histogram"
        }
        if {$count != $found($run,$name,words)} {
            fail $log "$name histogram holds $count of $found($run,$name,words) words"
            continue
        }
        if {$count == 0} {
            continue
        }
        set mean [expr {double($sum) / $count}]
        if {$low != $found($run,$name,min) || $high != $found($run,$name,max)
                || abs($mean - $found($run,$name,mean)) > 0.0006} {
            fail $log "$name min, mean or max disagrees with its histogram"
        }
    }

    # ------------------------------------------------------------------------
    # Limits
    # ------------------------------------------------------------------------

    # A word with nothing ahead of it must meet the limit in every run. With
    # out_ready high every word must, and the transfer is the first offer.
    if {$found($run,clear,words) == 0} {
        fail $log "no word found the read path empty, so the limit was not measured"
    } elseif {$found($run,clear,max) > $latency_limit} {
        fail $log "clear latency $found($run,clear,max) cycles against the limit of $latency_limit"
    }
    if {$found($run,percent) == 0} {
        if {$found($run,offered,max) > $latency_limit} {
            fail $log "offered latency $found($run,offered,max) cycles against the limit of $latency_limit"
        }
        foreach key [array names found "$run,offered,bin,*"] {
            set bin [lindex [split $key ,] end]
            if {![info exists found($run,taken,bin,$bin)] || $found($run,taken,bin,$bin) != $found($key)} {
                fail $log "a word waited at the port although out_ready was high"
                break
            }
        }
        if {$found($run,rate,cycles_per_event) > $rate_goal} {
            fail $log "$found($run,rate,cycles_per_event) cycles per event against the goal of $rate_goal"
        }
    }
}

# ============================================================================
# Report
# ============================================================================

proc rule {widths} {
    set parts {}
    foreach width $widths {
        lappend parts [string repeat = $width]
    }
    return [join $parts "  "]
}

proc row {widths values} {
    set parts {}
    foreach width $widths value $values {
        lappend parts [format "%-${width}s" $value]
    }
    return [string trimright [join $parts "  "]]
}

set runs {}
foreach log $log_files {
    set run [file rootname [file tail $log]]
    if {[info exists found($run,complete)]} {
        lappend runs $run
    }
}

set lines {}
lappend lines "Sustained-run measurement"
lappend lines ""

set widths {12 8 10 14 7 5 6 5}
lappend lines "Read latency in cycles, request to output port:"
lappend lines ""
lappend lines [rule $widths]
lappend lines [row $widths {Run View Figure {out_ready low} Words Min Mean Max}]
lappend lines [rule $widths]
foreach run $runs {
    set stalls [expr {$found($run,percent) == 0 ? "never" : "$found($run,percent) %, seed $found($run,seed)"}]
    foreach name $figures {
        if {$found($run,$name,words) == 0} {
            continue
        }
        lappend lines [row $widths [list $run $found($run,view) $name $stalls $found($run,$name,words) \
            $found($run,$name,min) [format %.3f $found($run,$name,mean)] $found($run,$name,max)]]
    }
}
lappend lines [rule $widths]
lappend lines ""

set widths {12 8 10 6 7}
lappend lines "Histogram, words by latency:"
lappend lines ""
lappend lines [rule $widths]
lappend lines [row $widths {Run View Figure Cycles Words}]
lappend lines [rule $widths]
foreach run $runs {
    foreach name {offered taken} {
        set bins {}
        foreach key [array names found "$run,$name,bin,*"] {
            lappend bins [lindex [split $key ,] end]
        }
        foreach bin [lsort -integer $bins] {
            lappend lines [row $widths [list $run $found($run,view) $name $bin $found($run,$name,bin,$bin)]]
        }
    }
}
lappend lines [rule $widths]
lappend lines ""

set widths {12 8 13 8 6 6 9}
lappend lines "Event rate, first to last event header taken at the port:"
lappend lines ""
lappend lines [rule $widths]
lappend lines [row $widths {Run View {out_ready low} Events First Last Cycles/ev}]
lappend lines [rule $widths]
foreach run $runs {
    set low [format "%.1f %%" [expr {100.0 * $found($run,ready_low) / max(1, $found($run,cycles))}]]
    lappend lines [row $widths [list $run $found($run,view) $low $found($run,rate,events) \
        $found($run,rate,first) $found($run,rate,last) $found($run,rate,cycles_per_event)]]
}
lappend lines [rule $widths]
lappend lines ""

foreach failure $failures {
    lappend lines "MEASURE FAIL $failure"
}
lappend lines [expr {[llength $failures] == 0 ? "MEASURE PASS" : "MEASURE FAIL"}]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

exit [expr {[llength $failures] == 0 ? 0 : 1}]
