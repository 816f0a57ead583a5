# RV40 reconstruction block, settings of both revisions

design = "design.json"

# DRC without the kit's extra rules, as a release of over 10,000 cells runs it; with them a run takes over an hour
[decks]
extra_rules = false

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan chains are stitched in layout; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after placement"

# Scan ports in the functional mode, where scan_en holds them idle: half the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift, 40% of the 40 ns tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Write-data bits that no register field takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map has no field at these bits of a write, so they are ignored as the interface specifies"

# Request and acknowledge of both handshakes, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.cfg_req", "u_apb_registers.status_ack", "u_mb_sequencer.cfg_ack", "u_mb_sequencer.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

# Core reset, released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by the core reset synchronizer"

# APB reset, released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released by the APB reset synchronizer"

# Both resets in scan shift, where test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses both reset synchronizers, and the tester drives each reset straight to the flip-flops and holds it inactive while the chains shift and capture"

# Each domain's reset seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_apb_reset.second_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "each synchronized reset enters the other domain through a synchronizer, so that a reset on either side aborts a handshake in flight"

# Picture size, held while the configuration request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.cfg_width_mbs", "u_apb_registers.cfg_height_mbs"]
reason = "the size is held stable while the request is high and taken only after the synchronized request"

# Picture status, held while the status request is high
[[crossing]]
scheme = "qualified"
from = ["u_mb_sequencer.status_mb_count", "u_mb_sequencer.status_error_mb", "u_mb_sequencer.status_picture_done", "u_mb_sequencer.status_reference_error", "u_mb_sequencer.status_size_error", "u_mb_sequencer.status_syntax_error"]
reason = "the status is held stable while the request is high and taken only after the synchronized request"
