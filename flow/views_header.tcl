# ============================================================================
# views_header.tcl
# Hand-off header of a written view
# ============================================================================

# The writer's own leading comments name the program and its build, which
# would change a committed view with every new release of the tool. They are
# replaced by one line that says where the file comes from.
proc mark_view {path open close} {
    set stream [open $path]
    set lines [split [read -nonewline $stream] "\n"]
    close $stream

    set first 0
    foreach line $lines {
        if {![regexp {^\s*(#|/\*.*\*/\s*$)} $line]} break
        incr first
    }

    set stream [open $path w]
    puts $stream [string trimright "$open Written by make views from the routed block. Do not edit. $close"]
    puts $stream [join [lrange $lines $first end] "\n"]
    close $stream
}
