Run 006b: the first whole sign-off
==================================

The first whole run of the sign-off command was on the routed layout of run 006b (commit
c992666). It passed lock, size, design, placement, mutants, grid, LVS, DRC, macros, power,
parasitics, slack and corners, and failed these:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         constant_output: m_axi_arlen[0], m_axi_arlen[4], m_axi_arlen[5], m_axi_arlen[6], m_axi_arlen[7]
         unread_input: m_axi_rlast
         drivers: scan_out[13]
   FAIL  crossings    1 of 2 items passed
         unlisted/func: 90 crossings with no [[crossing]] entry
   FAIL  gatesim      21 of 22 items passed
         final/test=reset,seed=3: cycle 19163: ring_out_valid high while the ring is in reset
   FAIL  equiv        5 of 6 items passed
         macros: 1 of 3554 macro inputs differ: u_tags.u_tag_context.u_bank0_slice0/wdata_in[51]
   FAIL  electrical   11 of 13 items passed
         slew/func/SS: 5 pins over; worst u_validate.command_data[433]$_DFFE_PP_/SE 0.3413 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         drop/VDD: 7.0739 % (at most 3), 49.5 mV at u_interrupts.u_coalescing.u_bank0_slice0
         drop/VSS: 7.6004 % (at most 3), 53.2 mV at u_interrupts.u_coalescing.u_bank0_slice0

Causes and fixes:

- ARLEN's bit 0 and bits 7:4 are constant because a burst is two beats an entry and at most eight
  entries, and the fetch counts beats itself, so RLAST is not read. Both are listed with their
  reasons.
- Synthesis named a constant net ``scan_out[13]`` and shared it with a tag context input. Scan
  stitching connected the port to the chain and left that net under the port's name, which the
  netlist then read as a second driver of the port. Equivalence and the RTL check saw the macro
  input differ for the same reason. Scan stitching now renames such a net.
- The crossings are the two reset synchronizers, the three synchronized levels of the ring
  crossing and its two payloads, now listed.
- The bench allowed four ring cycles for ``ring_out_valid`` to fall after ``ring_rst_n``. Two
  synchronizer stages, two tree stages and the output register take five, and the RTL passed only
  because of the order in which the simulator updated the bench and the design on one edge. The
  bench and the interface page now say five.
- The scan enable tree left five SE pins 21 ps over the slew limit once the clock tree and hold
  buffers had moved cells. Its tree is now built with 20% of slew in hand.
- The static drop was 30 to 50 mV everywhere, not only at the macros (11 mV at the best point),
  so the mesh itself was too sparse: M7 straps only under the M9 straps and M8 every 50 um left
  up to 25 um of M6 between a cell and the stack. M7 every 10 um and M8 every 25 um brought VDD
  under 3% and VSS to 3.49% in a run of the power and IR checks alone on the same flow
  (build folder ``pa``). The rest of VSS was the pads at y = 200 um, centred on the straps 5 um
  inside the block, which the feed-point script had left out because the pad reaches past the
  edge. They now keep the points that fall on the strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006b
     - Power grid as in run 007
   * - IR drop, VDD
     - 7.07%
     - under 3% (passed)
   * - IR drop, VSS
     - 7.60%
     - 3.49%, before the edge pads were fed
   * - Setup WNS at SS, flow's extraction
     - +59.0 ps
     - +38.1 ps
   * - Hold WNS at FF, flow's extraction
     - +8.6 ps
     - +2.9 ps

The denser mesh takes M7 tracks from signal routing, which cost 21 ps of setup and 6 ps of hold at
the end of the flow; both stay positive. Routing stayed free of router violations.
