include = "signoff/cedch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/cedch.v"
odb = "build/back/final/cedch.odb"
gds = "build/back/final/cedch.gds"

# ABSTRACT OF RELEASE 1.3
# Every layer is laid out again, while the chip keeps the block's abstract.
# The start holds the outline, SRAMs and pins of release 1.3's routed DEF,
# written by scripts/frozen_extract.py.

[frozen]
start = "signoff/cedch_1_3_frozen.def"
keep = ["ports", "pins", "pin_order", "outline"]

# IR DROP
# The block takes 1% of the specification's 3% static drop per rail, and the
# chip grid down to the TopMetal1 pins has the other 2%.

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; in functional mode scan_en and test_mode are low"

# ALLOWED

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "registers are word addressed, so the byte address bits are ignored, and no register holds bit 31"

# POWER

[power]
mode = "func"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "clears the stretched synchroniser of core_clk asynchronously, which is retimed to core_clk before it reaches the domain"

[[crossing]]
scheme = "reset"
from = ["iq_rst_n"]
to = ["u_rst_iq.stage"]
modes = ["func"]
reason = "clears the stretched synchroniser of iq_clk asynchronously, which is retimed to iq_clk before it reaches the domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_rst_apb.stage"]
modes = ["func"]
reason = "clears the stretched synchroniser of apb_clk asynchronously, which is retimed to apb_clk before it reaches the domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.hold[2]", "u_rst_iq.hold[2]", "u_rst_apb.hold[2]"]
reason = "a domain's reset state is seen by the other domains as a level through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_req", "u_cfg_cdc.core_ack", "u_cfg_cdc.iq_req", "u_cfg_cdc.iq_ack", "u_cfg_cdc.status_req", "u_cfg_cdc.status_last"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_buffer.write_gray", "u_smp_buffer.read_gray", "u_smp_buffer.write_ptr[8]", "u_smp_buffer.mark_toggle_iq"]
reason = "Gray pointers of the sample buffer and the slot-mark toggle; a Gray code's top bit equals the pointer's, and synthesis keeps one flop for both on one side, on r29's netlist the write side's as write_ptr[8]"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_set", "u_cfg_cdc.held_id"]
to = ["u_cfg_cdc.staged_set", "u_cfg_cdc.staged_id", "u_cfg_cdc.cfg_search_en", "u_cfg_cdc.cfg_log_l", "u_cfg_cdc.cfg_pre_code", "u_cfg_cdc.cfg_thresh", "u_cfg_cdc.cfg_dpcch_chips", "u_cfg_cdc.cfg_dpcch_slots", "u_cfg_cdc.cfg_nsym_m1", "u_cfg_cdc.cfg_path_thr", "u_cfg_cdc.cfg_ul_code", "u_cfg_cdc.cfg_guard", "u_cfg_cdc.cfg_timeout", "u_cfg_cdc.iq_cfg_offset", "u_cfg_cdc.iq_cfg_period", "u_cfg_cdc.iq_cfg_id", "u_cfg_cdc.core_ack", "u_cfg_cdc.staged_fresh", "u_cfg_cdc.staged_valid"]
reason = "held configuration set and its identity bit, stable from the request toggle until its acknowledge; a set whose flagged mark comes before it is staged goes active from here, and the identity bit then decides the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_word"]
reason = "held status word, stable from the status toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_smp_buffer.mark_seq_iq", "u_smp_buffer.mark_overflow_iq", "u_smp_buffer.mark_newcfg_iq", "u_smp_buffer.mark_cfg_id_iq", "u_smp_buffer.mark_addr_iq"]
reason = "slot-mark fields, held from the mark toggle until the next slot start"
