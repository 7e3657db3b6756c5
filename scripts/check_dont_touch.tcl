source flow/settings.tcl

set database $::env(DATABASE)
set spare_report $::env(SPARE_REPORT)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# EXPECTED CELLS
# The cluster count is the one that the base flow placed, from its spare report.
set members {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index }
}
lappend members tiehi_0 tielo_0
for {set index 0} {$index < $spare_flop_count} {incr index} { lappend members flop_$index }

set clusters 0
set handle [open $spare_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^clusters (\d+) cells (\d+)} $line -> clusters reported]} break
}
close $handle
if {!$clusters} {
    puts "FAIL $spare_report gives no cluster count"
    exit 1
}
set expected [expr {$clusters * [llength $members]}]
if {$reported != $expected} {
    fail "$spare_report gives $reported spare cells, the settings $clusters clusters of [llength $members]"
}

# DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $database
set block [ord::get_db_block]

set cell_pattern [string cat ^ $spare_prefix {(\d+)_([a-z0-9]+_\d+)$}]
set cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp $cell_pattern [$inst getName] -> cluster member]} { dict set cells $cluster $member $inst }
}
set found [tcl::mathop::+ 0 {*}[lmap cluster [dict keys $cells] { dict size [dict get $cells $cluster] }]]
if {!$found} {
    puts "FAIL no spare cell named ${spare_prefix}<cluster>_<kind>_<index> in $database"
    exit 1
}
if {$found != $expected} {
    fail "$found spare cells in $database, expected $clusters clusters of [llength $members] ($expected)"
}
set missing {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    foreach member $members {
        if {![dict exists $cells $cluster $member]} { lappend missing $spare_prefix${cluster}_$member }
    }
}
if {[llength $missing]} { fail "[llength $missing] spare cells missing: $missing" }
set extra {}
dict for {cluster list} $cells {
    dict for {member inst} $list {
        if {$cluster >= $clusters || $member ni $members} { lappend extra [$inst getName] }
    }
}
if {[llength $extra]} { fail "[llength $extra] spare cells not in the settings' clusters: [lsort $extra]" }

# USE
# As in scripts/spare_record.py, a gate is used when an input is off its cluster's ties or an output drives
# anything, and a tie when it drives a cell outside its cluster. A flop is used when its D is off the
# low tie.
proc is_used {cluster member inst ties} {
    set kind [regsub {_\d+$} $member {}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
            if {$pin eq "D" && ($net eq "NULL" || [$net getName] ni $ties)} { return 1 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni $ties} { return 1 }
        } elseif {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { return 1 }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name eq [$inst getName]} continue
                if {$kind ni {tiehi tielo} || ![string match $::spare_prefix${cluster}_* $name]} { return 1 }
            }
        }
    }
    return 0
}

# FLAGS
# Every spare cell must carry dont_touch, and so must the tie nets.
set flagged 0
set unflagged {}
set used_count 0
set missing_used 0
dict for {cluster list} $cells {
    set ties {}
    foreach member {tiehi_0 tielo_0} {
        if {![dict exists $list $member]} continue
        foreach iterm [[dict get $list $member] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend ties [[$iterm getNet] getName] }
        }
    }
    dict for {member inst} $list {
        set used [is_used $cluster $member $inst $ties]
        incr used_count $used
        if {[$inst isDoNotTouch]} {
            incr flagged
        } else {
            lappend unflagged [$inst getName]
            incr missing_used $used
        }
    }
}
if {[llength $unflagged]} {
    fail [format "%d spare cells without dont_touch (%d used, %d unused): %s" [llength $unflagged] $missing_used \
        [expr {[llength $unflagged] - $missing_used}] [lsort -dictionary $unflagged]]
}

set tie_nets 0
set unflagged_nets {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    foreach side {high low} {
        set net [$block findNet $spare_prefix${cluster}_$side]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            lappend unflagged_nets $spare_prefix${cluster}_$side
        } else {
            incr tie_nets
        }
    }
}
if {[llength $unflagged_nets]} {
    fail "[llength $unflagged_nets] tie nets missing or without dont_touch: $unflagged_nets"
}

if {$failures} { exit 1 }
puts [format "PASS %d spare cells in %d clusters, %d used and %d unused, all %d and %d tie nets under dont_touch" \
    $found $clusters $used_count [expr {$found - $used_count}] $flagged $tie_nets]
