Run 007: sign-off on the denser supply mesh
===========================================

The layout of commit 44c5f7f (M7 straps every 10 um, M8 every 25 um) was built from a clean
``build/`` and given to the sign-off command whole, in both modes. The lines below are the
command's own, as printed; the run had not reached its routing, antenna, clock, constraint,
goal and record checks when this record was written, so those are not reported here.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 95 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 462 s
           note: survivor 16 (all): rtl/nqe_sram_staging.sv:45: u_completion_in.u_staging.g_slice[0].u_write_clock_gate.enable stuck at 1 at pin wen_in of u_completion_in.u_staging.u_bank0_slice1
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  gatesim      22 of 22 items passed, 687 s
   PASS  grid         7 of 7 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  placement    4 of 4 items passed, 1052 s
   PASS  macros       23 of 23 items passed, 1098 s
   PASS  power        4 of 4 items passed, 1311 s
   PASS  parasitics   3 of 3 items passed, 1323 s
   PASS  electrical   13 of 13 items passed, 1324 s
   FAIL  slack        34 of 36 items passed, 1327 s
           fail hold/func/FF: -0.000556 ns (at least 0), m_axi_rvalid to u_fetch.beat_valid$_DFF_P_/D; 1 of 53392 endpoints miss, by 0.000556 ns in all
           fail hold/shift/FF: -0.000556 ns (at least 0), m_axi_rvalid to u_fetch.beat_valid$_DFF_P_/D; 1 of 53392 endpoints miss, by 0.000556 ns in all
   PASS  corners      11 of 11 items passed, 1327 s
   FAIL  ir           1 of 2 items passed, 1565 s
           fail drop/VSS: 3.4133 % (at most 3), 23.9 mV at _20319_ (57.483, 37.8)
           note: static, with ideal supplies: VDD at the 140 points of power.sources; VSS at the 133 points of power.sources

The flow's own figures for the same layout: router violations 0, setup WNS at SS +38.1 ps and hold
WNS at FF +2.9 ps on the flow's extraction. Sign-off reads setup at SS as +52.3 ps (worst from
``u_interrupts.stage3_word`` into the coalescing state macro) and hold at FF as -0.56 ps on one
input path. The hold endpoint is ``m_axi_rvalid`` into ``u_fetch.beat_valid``, where the flow's
extraction reads 3.5 ps more slack than sign-off's. The ECO round repairs hold to 5 ps on its own
extraction, so a margin of 10 ps there would cover it. That is the next layout change, not made in
this run.

The VSS drop of 3.41% sits at a cell by the fetch buffer's channel, (57.5, 37.8) um, 12 um from a
VSS pad. VDD meets 3% with the same mesh. Both rails read 30 to 50 mV before the mesh change, so
the vertical path from the M9 pads to the rails dominated then; the channel between the fetch
buffer columns has no rows and only the M5 and M6 straps, which is where the next change of the
grid goes.

The own checks on this layout: clock skew at SS 25.1 ps over 25,096 register clock pins with
insertion 357.7 to 382.8 ps and the 31 macro clock gates within the same range, ring_clk skew
5.3 ps; equivalence of the final netlist with the RTL proved; the scan shift through all 17 chains
of the final netlist passed; the four-state check passed.
