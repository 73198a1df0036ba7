# ============================================================================
# exception_cover.tcl : endpoints each timing exception covers, one mode
# ============================================================================

proc fail {message} {
    puts stderr "FAIL exception_cover: $message"
    exit 1
}

foreach name {SIGNOFF_MODE COVER_NETLIST COVER_ENGINE_LIB COVER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) flow
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set sdc_file [file normalize [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/kbd_top.sdc"}]]
set mode     $::env(SIGNOFF_MODE)
set out_dir  $::env(COVER_OUT)
foreach file [list $sdc_file $::env(COVER_NETLIST) $::env(COVER_ENGINE_LIB)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out_dir

# ============================================================================
# Design at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

foreach lib [concat [corner_lib_files slow] $macro_lib_files [list $::env(COVER_ENGINE_LIB)]] {
    read_liberty $lib
}
read_verilog $::env(COVER_NETLIST)
if {![link_design kbd_top]} {
    fail "kbd_top does not link"
}
set engines [get_cells -quiet -filter "ref_name == kbd_engine" *]
if {[llength $engines] != 8} {
    fail "[llength $engines] engine instances, expected 8"
}

# ============================================================================
# Constraints, with every exception recorded
# ============================================================================

# The exceptions are recorded with the SDC line that made them and their
# arguments as evaluated, and not set. Each is then read on its own paths,
# overlaps included, and a port without input delay keeps its paths, as
# unconstrained ones.
set exceptions {}

proc record_exception {args} {
    set site ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc_file} {
            set site [dict get $frame line]
            break
        }
    }
    lappend ::exceptions [list $site $args]
}

foreach command {set_false_path set_max_delay} {
    rename $command ::real_$command
    interp alias {} $command {} record_exception $command
}

# Sign-off's view: the mode by environment and the clock tree taken as built
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
    fail "$sdc_file in mode $mode: $message"
}

if {![llength $exceptions]} {
    fail "no set_false_path or set_max_delay in mode $mode"
}

# ============================================================================
# Endpoint classes
# ============================================================================

# Register endpoints are grouped by unit (two levels under the top, the
# names being flat) and by pin, ports and engine pins by name stem.
proc endpoint_class {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        regsub {\[\d+\]$} $name {[*]} name
        return "port $name"
    }
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set port [lindex [split $name /] end]
    regsub {\[\d+\]$} $port {[*]} port
    if {$cell eq "kbd_engine"} {
        return "engine u_eng_*/$port"
    }
    set path [split [get_full_name $instance] .]
    set unit [join [lrange $path 0 [expr {[llength $path] > 2 ? 1 : 0}]] .]
    regsub {_ASAP7_75t_\w+$} $cell {} cell
    regsub {x\d+(p\d+)?$} $cell {} cell
    return "$unit $cell/$port"
}

# ============================================================================
# Cover of each exception
# ============================================================================

proc path_arguments {words} {
    set kept {}
    for {set i 1} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
            lappend kept $word [lindex $words [incr i]]
        }
    }
    return $kept
}

proc checked_sides {words} {
    if {[lindex $words 0] eq "set_max_delay"} {
        return max
    }
    if {"-setup" in $words} {
        return max
    }
    if {"-hold" in $words} {
        return min
    }
    return min_max
}

set summary [open $out_dir/cover.tsv w]
puts $summary "mode\tline\tcommand\tsides\tendpoints\ttimed\tclass\tclass_endpoints"
set total 0

foreach exception $exceptions {
    lassign $exception line words
    set command [lindex $words 0]
    set sides [checked_sides $words]
    set ends [find_timing_paths {*}[path_arguments $words] -path_delay $sides -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1]

    # An endpoint counts as timed where one of its matched paths has a check
    # without the exception, which a false path would remove.
    set pins {}
    set timed {}
    foreach end $ends {
        set name [get_full_name [$end pin]]
        dict set pins $name [$end pin]
        if {![$end is_unconstrained]} {
            dict set timed $name 1
        }
    }
    set classes {}
    set list_file [open $out_dir/line_$line.txt w]
    foreach name [lsort [dict keys $pins]] {
        puts $list_file [format "%s %s" [expr {[dict exists $timed $name] ? "timed" : "open"}] $name]
        dict incr classes [endpoint_class [dict get $pins $name]]
    }
    close $list_file

    set count [dict size $pins]
    set timed_count [dict size $timed]
    incr total $count
    puts [format "%-6s line %-4s %-15s %-8s %6d endpoints, %6d timed without it" \
        $mode $line $command $sides $count $timed_count]
    dict for {class number} [lsort -stride 2 -index 0 $classes] {
        puts [format "    %7d  %s" $number $class]
        puts $summary [join [list $mode $line $command $sides $count $timed_count $class $number] \t]
    }
    if {$count == 0} {
        puts $summary [join [list $mode $line $command $sides 0 0 - 0] \t]
    }
}
close $summary
puts [format "%-6s %d exceptions, %d endpoints in all" $mode [llength $exceptions] $total]
