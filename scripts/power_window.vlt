`verilator_config
// Verilator configuration of the idle-power check's netlist bench.
// The check reads the activity of the block under test only. With the
// bench's own file traced, Verilator 5.046 stops with an internal error
// (V3Localize, "AstVarRef not under function") at the bench's forked APB
// reads when it builds the final netlist, so that file is left out of the
// trace. The block's netlist and the cell models are still traced.
tracing_off -file "tb/cedch_tb.sv"
