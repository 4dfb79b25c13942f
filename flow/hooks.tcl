# Options and steps of the tool's own, where the make include names a file of them
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc tool_options {step} { return {} }
    proc tool_step {step} {}
}
