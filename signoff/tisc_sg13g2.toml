include = ["signoff/tisc_sg13g2.limits.toml", "signoff/tisc_sg13g2.sources.toml"]
design = "designs/tisc_sg13g2.json"

[files]
synth = "build/sg13g2/1_synth.v"
odb = "build/sg13g2/6_final.odb"
gds = "build/sg13g2/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tisc_sg13g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tisc_sg13g2_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by two-stage reset synchronizers on apb_clk and on clk; the clk one blocks configuration loads and holds the acknowledge at once, before the APB registers reset, and reaches the stream and the estimator updates only through a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets still while shifting"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["*config_request"]
reason = "configuration request, synchronized on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*config_acknowledge"]
reason = "configuration acknowledge, synchronized on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*configured"]
reason = "CONFIGURED flag of the clk side, synchronized on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["*reg_run", "*reg_offset_en", "*reg_skew_en", "*reg_latency", "*reg_offset_shift", "*reg_skew_shift",
        "*reg_min_slope", "*reg_seed", "*reg_offset_ovr", "*reg_skew_ovr", "*reg_offset_value", "*reg_skew_value"]
reason = "APB registers held still from the request until the acknowledge falls, loaded into the clk copy through a gate that the synchronized request opens"

# ACCUMULATOR READ
[[crossing]]
scheme = "synchroniser"
from = ["*read_request"]
reason = "accumulator read request, synchronized on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*read_acknowledge"]
reason = "accumulator read acknowledge, synchronized on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["*read_skew", "*read_lane"]
reason = "read address held still by the APB side while the request is high, taken through the read-hold gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["*read_hold_value", "*read_hold_valid"]
reason = "read-hold register, held still until the next request and taken by the APB side on the synchronized acknowledge"

# APB RESET SEEN FROM CLK
[[extra_bench]]
top = "tisc_apb_reset_tb"
files = ["tb/tisc_reference.sv", "tb/tisc_apb_reset_tb.sv"]
plusargs = ["+test=tvalid_edges +apb_period_ns=20", "+test=resend_after_stop +apb_period_ns=20",
            "+test=copy_in_reset +apb_period_ns=20", "+test=tvalid_edges +apb_period_ns=8",
            "+test=resend_after_stop +apb_period_ns=8", "+test=copy_in_reset +apb_period_ns=8",
            "+test=resend_after_stop +apb_period_ns=3.9"]

# Each patch undoes one mend of how the clk side sees apb_rst_n. The first is also seen by the main
# bench. The other two are seen only by the extra bench, which sign-off runs under coverage, where a
# failing run is an error and not a failing item, so make runs that bench for them.
[[fault]]
patch = "tests/cases/apb_reset_unsynchronized_hold.patch"
fails = "bench"

[[fault]]
name = "apb_reset_acknowledge_follows"
patch = "tests/cases/apb_reset_acknowledge_follows.patch"
command = "make apb-reset-bench"
says = "BENCH FAIL resend_after_stop"

[[fault]]
name = "apb_reset_copy_after_load"
patch = "tests/cases/apb_reset_copy_after_load.patch"
command = "make apb-reset-bench"
says = "BENCH FAIL copy_in_reset"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every register is a 32-bit word, so the two low address bits are not decoded, and the interface ignores the protection type"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/sg13g2/tisc_sg13g2.lef"
built = "build/handoff/sg13g2/tisc_sg13g2.lef"

[[rebuilt]]
committed = "handoff/sg13g2/tisc_sg13g2_*_late.lib"
built = "build/handoff/sg13g2/tisc_sg13g2_*_late.lib"

[[rebuilt]]
committed = "handoff/sg13g2/tisc_sg13g2_*_early.lib"
built = "build/handoff/sg13g2/tisc_sg13g2_*_early.lib"

[[rebuilt]]
committed = "handoff/sg13g2/tisc_sg13g2_func.sdc"
built = "build/handoff/sg13g2/tisc_sg13g2_func.sdc"

[[rebuilt]]
committed = "handoff/sg13g2/tisc_sg13g2_shift.sdc"
built = "build/handoff/sg13g2/tisc_sg13g2_shift.sdc"

# RELEASE 1.3 GOALS
# The clock network at most 60% of release 1.2's 44.89 mW, and the whole block
# below release 1.2's 153.36 mW, both on the bench's workload at the typical corner
[[goal]]
figure = "clock_power_mw"
max = 26.9

[[goal]]
figure = "power_mw"
max = 153.36
