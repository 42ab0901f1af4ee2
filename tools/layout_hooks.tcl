# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr's own options for the layout stages
# ----------------------------------------------------------------------------

# Options that only laypnr takes, added to the flow's OpenROAD commands.
# Its tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {
            return [list -max_skew $::cts_max_skew]
        }
        default {
            return {}
        }
    }
}
