isb_chip-release-7: the chip with --release
===========================================

``signoff run signoff/isb_chip.toml --release --out
build/signoff/isb_chip-release-7`` on the layouts of isb_chip-signoff-7 and
isb_core-signoff-7 (flow of ef23cd7), started at commit ec2ae32's pending list,
which still held the row isb_chip:drc (removed in cc6a6a7 after
isb_chip-drc-7)::

    FAIL  slack        21 of 24 items passed, 102 s
            fail output_setup/func/slow_1p08V_125C: -0.090543 ns (at least 0), u_core/htx_data[9] to htx_data[9]; 20 of 26 endpoints miss, by 1.084 ns in all
            fail output_hold/func/slow_1p08V_125C: -0.10318 ns (at least 0), u_core/htx_mark[1] to htx_mark[1]; 20 of 26 endpoints miss, by 1.673 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.1394 ns (at least 0), u_core/spi_miso to spi_miso; 1 of 31 endpoints miss, by 0.1394 ns in all
    FAIL  drc          3 of 4 items passed, 3048 s
            fail pending/*: nothing fails under the pending row isb_chip:drc: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       12 of 18 items passed, 0 s
    SIGNOFF FAIL isb_chip (not signed off): 27 passed; failed: drc, slack, levels, record; not applicable: frozen, rebuilt, faults

Under --release the pending rows no longer turn a failure into an open item,
so the htx window, spi_miso in shift, levels (isb_core's FAIL) and record
fail as listed in signoff/pending. The DRC's only failure is the row that
cc6a6a7 removed; its rules pass as in isb_chip-drc-7. Every other check
passes, electrical included. Release 1.0 is not declared.
