# isb_chip: pad ring, isb_core as a hardened block, seal ring and fill
include = "signoff/isb_chip.limits.toml"
design = "designs/isb_chip.json"
# The DRC decks read isb_core flat (over 200 million shapes) and run for an hour or more.
patience = 3

[files]
synth = "build/isb_chip/results/ihp-sg13g2/isb_chip/base/1_2_yosys.v"
odb = "build/isb_chip/results/ihp-sg13g2/isb_chip/base/6_final.odb"
gds = "build/isb_chip/results/ihp-sg13g2/isb_chip/base/6_final.gds"

# the kit's corners, with the pad cells' views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/isb_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/isb_chip/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "isb_core"
lef = "build/isb_core/views/isb_core.lef"
gds = "build/isb_core/results/ihp-sg13g2/isb_core/base/6_final.gds"
lib = { slow = "build/isb_core/views/isb_core_slow.lib", fast = "build/isb_core/views/isb_core_fast.lib", typical = "build/isb_core/views/isb_core_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow of isb_core after synthesis"

# Output pads drive the board's 8 pF (the SDC's set_load). Their Liberty limits on the
# pad pin (0.7 to 2.6 pF, 1.2 ns) lie below any board load, while their delay tables
# reach 10 to 30 pF, so the pad pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "output pads' outside pins carry the board load of 8 pF, beyond the Liberty's max_capacitance and max_transition but within their delay tables"

# Crossings at the chip level pass through isb_core's timing model. Inside isb_core each
# is listed under its own crossings.
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.rst_n", "u_core.spi_cs_n"]
reason = "asynchronous inputs carried through their pads to isb_core, whose reset synchronizers and SPI transfer reset take them"

# Layout decks: the kit's main rules. Its extra rules are left out, as a
# release of over 10,000 cells leaves them out (the run prints this); on a 3 mm die
# they took over 97 minutes on isb_core and over 26 GB on isb_chip without finishing.
[decks]
extra_rules = false

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "host_rd"
text = ["default: begin"]
reason = "state is only ever loaded with the six named codes, so codes 6 and 7 never occur and the default arm cannot be entered"

[[coverage.exclude]]
module = "buffer"
text = ["if (s_req_ready) begin"]
reason = "regs issues one S request per SPI transfer, so S requests are at least 400 ns apart, and one held at a bank waits only the few cycles that W and R take the bank, so no second S request stands in the port register behind it and s_req_ready never falls"
