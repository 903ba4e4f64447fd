# LAYOUT TOOL HOOKS
# The flow calls these procs where it needs a command of the layout tool's own, so that flow/ keeps to
# OpenROAD's commands.

# Estimates that follow the kit's extraction rules, as the tool offers, instead of set_wire_rc alone.
proc estimate_like_extraction {rules_file} {
    set_extraction_rules_file $rules_file
}

# A layer range of its own for each given net, which the routers and repairs keep.
proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Where the time of each failing register's worst path goes, as a table.
proc report_failing_registers {file} {
    report_failing_paths -format tsv -file $file
}

# Inputs of a gate that carry one signal are timed one by one, as the sign-off timer times them, so that
# a timing view equals flat timing.
proc time_inputs_separately {} {
    set_joint_inputs 0
}

# Setup repair of a routed layout, confined to the failing paths and to sizing and buffering, so that
# every changed connection touches a new or resized cell.
proc repair_failing_paths {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_remap
}
