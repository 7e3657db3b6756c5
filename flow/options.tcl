# Options of the router's own come from the tool folder, keyed by command or step.
set tool_options [dict create]
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }
proc tool_options {command} {
    if {[dict exists $::tool_options $command]} { return [dict get $::tool_options $command] }
    return {}
}
