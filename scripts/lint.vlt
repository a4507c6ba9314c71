`verilator_config
// Kit models are read as they are
lint_off -file "*/libs.ref/*"
// Kit cells inside the clock wrappers are not read, so their outputs look undriven
lint_off -rule UNDRIVEN -file "*rtl/clock_*.v"
