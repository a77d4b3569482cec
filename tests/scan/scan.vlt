`verilator_config

// read_liberty writes each latch group as a plain always block
lint_off -rule LATCH -file "*/liberty_cells.v"

// a netlist leaves unused cell outputs out
lint_off -rule PINMISSING
