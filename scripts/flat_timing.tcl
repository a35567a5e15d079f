# Flat timing of both levels, one mode and corner a session (make huaihe_vrf-flat-timing runs all four):
#   MODE=func|shift CORNER=SS|FF LIBS="Liberty files" sta -no_init -exit scripts/flat_timing.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    puts "flat_timing: MODE must be func or shift and CORNER SS or FF"
    exit 1
}
set out build/flat_timing/$mode/$corner
file mkdir $out/liberty
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL $message"
}

proc readable {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "cannot read $path"
        return 0
    }
    return 1
}

# Runs a command and returns what it printed, which also goes to the log.
proc captured {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "[lindex $args 0]: $message"
    }
    return $text
}

# Each level's netlist and parasitics come from a whole sign-off run where
# one has written them, else from the flow's last stage, never one from each.
# NAME_SIGNOFF and NAME_RESULTS (upper case) name other folders for them, and
# NAME_NETLIST and NAME_SPEF override the files.
proc level_files {level corner} {
    set key [string toupper $level]
    set signoff build/signoff/$level
    set flow build/$level/results/asap7/$level/base
    if {[info exists ::env(${key}_SIGNOFF)]} {
        set signoff $::env(${key}_SIGNOFF)
    }
    if {[info exists ::env(${key}_RESULTS)]} {
        set flow $::env(${key}_RESULTS)
    }
    if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$corner.spef]} {
        set files [list $signoff/layout/final.v $signoff/parasitics/$corner.spef]
    } else {
        set files [list $flow/6_final.v $flow/6_final.spef]
    }
    foreach index {0 1} suffix {NETLIST SPEF} {
        if {[info exists ::env(${key}_$suffix)]} {
            lset files $index $::env(${key}_$suffix)
        }
    }
    return $files
}

# Liberty
#
# An ICG whose SE is held at 1, as in shift mode, passes no rising edge in
# OpenSTA, because the condition of its falling-only arc disables the default
# arc. A run-time copy of each library without that condition times the
# gated registers.
suppress_msg 1212
if {![info exists ::env(LIBS)] || [llength $::env(LIBS)] == 0} {
    fail "LIBS names no Liberty file"
}
foreach library [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : {}}] {
    if {![readable $library]} {
        continue
    }
    if {[file extension $library] eq ".lib"} {
        set stream [open $library]
        set text [read $stream]
        close $stream
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            set library $out/liberty/[file tail $library]
            set stream [open $library w]
            puts -nonewline $stream $text
            close $stream
        }
    }
    captured read_liberty $library
}

# netlists and link
foreach level {huaihe_vrf vrf_slice vrf_mask} {
    lassign [level_files $level $corner] netlist spef
    set parasitics($level) $spef
    puts "flat_timing: $level netlist $netlist, parasitics $spef"
    if {[readable $netlist]} {
        captured read_verilog $netlist
    }
}
if {[llength $failures]} {
    puts "flat_timing: FAIL, [llength $failures] problems before linking"
    exit 1
}
captured link_design huaihe_vrf

# Parasitics, the top's at its root and each partition's at every instance.
# Each level's netlist is flat, so a slash in a name (u_xbar/...) is part of
# the name, where the reader would look for a level of hierarchy. A copy of
# each file escapes those slashes, as the Verilog reader does.
proc read_parasitics {spef args} {
    if {![readable $spef]} {
        return
    }
    set copy build/flat_timing/parasitics/[string map {/ _} $spef]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
        file mkdir [file dirname $copy]
        exec sed {/^\*DIVIDER/!s#\([^\\]\)/#\1\\/#g} $spef > $copy
    }
    set text [captured read_spef {*}$args $copy]
    set lost [regexp -all -line {^(Warning|Error).*not found} $text]
    if {$lost} {
        fail "$spef: $lost names not found in the netlist"
    }
}

set instances {}
foreach level {vrf_slice vrf_mask} {
    set cells [get_cells -filter "ref_name == $level"]
    if {![llength $cells]} {
        fail "no instance of $level in the top"
    }
    foreach cell $cells {
        lappend instances [get_full_name $cell] $level
    }
}
proc read_all_parasitics {} {
    read_parasitics $::parasitics(huaihe_vrf)
    foreach {instance level} $::instances {
        read_parasitics $::parasitics($level) -path $instance
    }
}
read_all_parasitics

# Constraints
#
# The mode file of the top, from the root, as sign-off reads it, with the
# tree built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {source flow/constraints/huaihe_vrf.$mode.sdc} message]} {
    fail "flow/constraints/huaihe_vrf.$mode.sdc: $message"
    exit 1
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The register-file macro has a typical view only and takes a 10% derate on
# top of the 5% of all cells and nets.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
sta::set_analysis_type_cmd on_chip_variation

# The SDC's loads reach a net's reduced model only when the parasitics are
# read again.
read_all_parasitics

# Only a net with loads needs parasitics. Clock-tree dummy loads and the
# macros' unused read columns drive none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing 0
foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {![llength $pin] || ([llength $net] && $net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        incr missing
        if {$missing <= 10} {
            puts "flat_timing: no parasitics on $name"
        }
    }
}
if {$missing} {
    fail "$missing loaded nets have no parasitics"
}

# Results
set boundary [get_pins -of_objects [get_cells [dict keys $instances]]]
sta::redirect_file_begin $out/paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst setup paths across a partition boundary"
report_checks -path_delay max -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 1
puts "\nWorst hold paths across a partition boundary"
report_checks -path_delay min -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set cross_setup [get_property [lindex [find_timing_paths -path_delay max -through $boundary] 0] slack]
set cross_hold [get_property [lindex [find_timing_paths -path_delay min -through $boundary] 0] slack]
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup $setup_tns $hold $hold_tns]
puts [format "flat_timing: %s %s across partition boundaries: setup %.1f ps, hold %.1f ps" \
    $mode $corner $cross_setup $cross_hold]
puts "flat_timing: paths in $out/paths.rpt"

# Port budgets: the worst slack through each partition's functional inputs
# and outputs, scan ports aside, against which the partitions' budgets are
# held
foreach {instance level} $instances {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
            if {![regexp {/(scan_\w+|clk|ring_clk)(\[\d+\])?$} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -through $pins] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        puts [format "flat_timing: %s %s budget %s %ss (%d pins): setup %s ps, hold %s ps" \
            $mode $corner $instance $direction [llength $pins] {*}$slacks]
    }
}

# Worst slack through each port of each partition instance, for the port
# budget table (scripts/port_budgets.py). Clock pins and scan_en carry no
# data paths.
set stream [open $out/ports.csv w]
puts $stream "mode,corner,instance,partition,port,direction,pins,setup_ps,hold_ps"
foreach {instance level} $instances {
    set ports {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $instance/] end] {}]
        if {$port ni {clk ring_clk scan_en}} {
            dict lappend ports $port $pin
        }
    }
    dict for {port pins} $ports {
        set row [list $mode $corner $instance $level $port [get_property [lindex $pins 0] direction] [llength $pins]]
        foreach delay {max min} {
            set slack ""
            foreach path [find_timing_paths -path_delay $delay -through $pins] {
                set value [get_property $path slack]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
            lappend row [expr {$slack eq "" ? "" : [format %.1f $slack]}]
        }
        puts $stream [join $row ,]
    }
}
close $stream
puts "flat_timing: port slacks in $out/ports.csv"
if {$setup < 0} {
    fail "setup violated"
}
if {$hold < 0} {
    fail "hold violated"
}

if {[llength $failures]} {
    puts "flat_timing: $mode $corner FAIL ([llength $failures])"
    exit 1
}
puts "flat_timing: $mode $corner PASS"
exit 0
