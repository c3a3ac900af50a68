Run 018: release 1.1, the per-CQ busy flag as a functional ECO
================================================================

Release 1.1 changes one rule (design review row 24): a CQ counts as busy only for its own writes,
parks and flushes. We made the change as an ECO on the routed database of release 1.0 (run 017,
which ``make`` rebuilds exactly: the DEF of this session's rebuild equals run 017's byte for
byte). The ECO starts at commit b230968, and its stages are ``make eco`` (``eco/eco.mk``).

What the patch finds and changes
--------------------------------

The patch script finds the 1.0 logic by query, from the register record of the 1.0 synthesis.
The ``writes_outstanding`` register fed one AND gate, which also took the flush queue's count and
valid bit and gave every CQ "no write and no flush". The script checks that the gate's other
inputs depend on those registers alone, then sorts the gate's loads by the registers they reach.

.. code-block:: text

   eco: 1.0 idle net _18562_, driven by remap20244 (AND3x1_ASAP7_75t_L) from u_axi_write.writes_outstanding$_DFF_P_
   eco: idle net loads, 2 on the configuration side and 1 on the status side
   eco: cone of 930 cells
   eco: 14 buffers between the registers and the cone
   eco: reconnected u_queue_pointers._23573_/A from _18562_ to eco11_config_idle
   eco: reconnected u_queue_pointers._20149_/B from _18562_ to eco11_config_idle
   eco: reconnected u_registers._12156_/C from _18562_ to eco11_status_idle
   eco: reconnected u_queue_pointers.sq_head\[544\]$_SDFFE_PP0P_/SI from _11256_ to _03135_
   eco: removed 5 cells: remap20244 u_axi_write.writes_outstanding$_DFF_P_ u_axi_write._12339_ u_axi_write._12338_ u_axi_write._11826_
   eco: 944 cells added, 5 removed, 0 resized, 0 moved, 1199 nets to route

The cone (``eco/cone.sv``) is the added logic alone, with the registers' QN outputs as its inputs.
It is synthesized on its own to 930 cells. The register was a scan flop, so the chain that held it
closes over it and is one flop shorter (chain 4, 1,568 flops). No register is added, so the clock
tree keeps every cell and loses one sink.

Placement, routing and repair
-----------------------------

.. image:: images/018_eco_cells.png
   :width: 600
   :alt: The ECO's 944 added cells (red) west of the die's centre, between the write unit and the register file, and its 5 removed cells (crosses), among the 23 macros (grey)

The picture (``make eco-picture``, ``scripts/eco_picture.py``) shows the added cells in red and
the removed ones as crosses. The comparators sit beside the write unit's queue and response
registers in the west, and the two outputs run east to the CQ enables and the status flags.

Each added cell goes to the mean place of its pins, with each net weighted by one over its other
pins, and is then legalized with every 1.0 cell locked (292 cells moved up to 8.5 um to a free
site). The incremental global route left 56 edges over their adjusted capacity, all with free
tracks. The 1.0 routing and finish scripts then ran unchanged on the patched database.

After routing, the configuration path from ``u_registers.config_queue`` through the cone to the
CQ enables missed setup by 117.7 ps at SS. The ECO's own repair round (``eco/repair.tcl``)
changes the threshold flavour of cells on the failing paths, which keeps every outline and pin,
and sizes the cone's cells. It adds no cell and moves no 1.0 cell.

.. code-block:: text

   eco repair: misses of 11_route: setup_func_ss -117.7
   eco repair: setup -11.2 ps after threshold swaps
   eco repair: setup 27.6 ps after size,vt_swap on the cone
   eco repair: 0 cells added, 149 nets routed again
   13_finish: wns 30.2 ps against a margin of 0.0 ps, tns 0.0 ps, utilization 0.893, 119394 cells
   13_finish: 0 router violations after fill

How we got there
----------------

The first five layouts of the ECO showed what each part of the script has to do:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - a
     - cone placed at the mean of all its neighbours
     - the cone collapsed into a band between the write unit and the register file;
       1,459 tracks of overflow, 6,008 router violations at the first pass
   * - b
     - nets weighted by one over their other pins
     - 453 tracks of overflow, routed clean; setup -280 ps, the CQ numbers under query each
       drove 36 loads (580 ps of slew)
   * - c
     - cone budget for late query inputs; the 1.0 repair script
     - +15.2 ps after its repair, but the repair moved 18 cells of 1.0, which the frozen
       placement check of the sign-off command failed
   * - d
     - 1.0 cells put back after the repair, new sizes kept in place
     - 9 to 617 router violations: a larger cell kept in place shorted to wires beside it
   * - e
     - sizes only, cone synthesized against the registers' drive
     - setup -51.7 ps
   * - final
     - a buffer for each broadcast CQ number, threshold swaps, cone sizes
     - setup +30.2 ps, 0 violations, no 1.0 cell moved

Checks that see the change
--------------------------

The new bench run against both designs (``make eco-bench-both``):

.. code-block:: text

   1.0 RTL:  cycle 6449: enable of CQ 7 refused with no write of its own in the AXI write unit
   1.1 RTL:  BENCH PASS

Sign-off's equivalence check, run with ``--only equiv`` on a build folder whose ECO layout was the
1.0 layout, against the patched RTL's synthesis:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 262 s
         fail registers: 1298 of 25358 registers' next states differ from the synthesised netlist:
         u_queue_pointers.config_refused, u_queue_pointers.cq_enabled[0], u_queue_pointers.cq_enabled[10],
         u_queue_pointers.cq_enabled[11], u_queue_pointers.cq_enabled[12] and 1293 more
         note: 1 registers of the final netlist have no partner: u_axi_write.writes_outstanding

The 1,298 registers are the configuration and status registers behind the enable of each CQ. Our
own equivalence job on the same pair ended undecided (exit 2, no register relation
found) after 908 s, so it is not used for this direction.

The project's own checks on the ECO layout
------------------------------------------

``make eco-checks`` on the layout of this run, after commit 33af048:

.. code-block:: text

   views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 0.90 ps, 8 listed, 0 failures
   views-readback: 6 read-backs, 0 failures
   PASS write_busy: build/eco/rtl/nqe_axi_write.sv
   PASS cq_enable: build/eco/rtl
   clk register: 25102 pins, insertion 286.2 to 329.4 ps (mean 305.7), skew 43.2 ps   (func, SS)
   13_finish: setup margin 0.0 ps met (+30.2 ps beyond it; wns 30.2 ps, tns 0.0 ps), 119394 cells
   check_floorplan: utilization 0.622, 23 macros, 1585 pins, 16 chains on clk (1568 to 1569 flops), 1 chains on ring_clk (225 to 225 flops)
   check_floorplan: all targets met
   XCHECK PASS
   equivalence: 26.49 s   Verdict: EQUIVALENT (exit 0)   (ECO netlist against the patched RTL, scan_en held at 0)
   scan: 17 passed, 0 failed
   wire capacitance: 14607 nets over 20 um, 62.0% within 10% of extracted (needs 90%)
   endpoint setup slack: 54407 endpoints, limit 45.45 ps, 64 beyond it, largest -56.6 ps at u_registers.diag_data[323]$_DFFE_PP_/D
   correlation: wire capacitance MISSED, endpoint slack MISSED

All passed but the correlation, which stays open in ``signoff/pending`` as on run 016. The
utilization without fill rose from 61.6% to 62.2% (the floorplan check holds 61% to 63%). The
protocol models (``make model``) passed unchanged: their CQ enable rule already counted only the
CQ's own writes (``queue_messages``: 4,549,416 states).

Sign-off
--------

``signoff run signoff/nqe_eco.toml -D build=build --record`` on this layout (the tree at commit
6734014), 85 minutes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        8 of 9 items passed
         fail nets_rerouted: 2271 (at most 1800)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.041571 hold_slack_ns=0.01131 power_mw=112.83 cell_area_um2=18567 wire_length_um=1.1544e+06
   SIGNOFF FAIL nqe_eco (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 017)
     - 1.1 (run 018)
     - Goal of the ECO
   * - Cells added / removed / moved
     - 
     - 944 / 5 / 0 (1.0 cells only changed their threshold flavour)
     - at most 1,100 / 10 / 0
   * - Nets rerouted
     - 
     - 2,271
     - at most 1,800, **missed**
   * - Setup at SS, sign-off
     - +49.7 ps
     - +41.6 ps
     - 
   * - Hold at FF, sign-off
     - +11.3 ps
     - +11.3 ps
     - 
   * - Power
     - 112.79 mW
     - 112.83 mW
     - 
   * - Cells after the last repair
     - 118,455
     - 119,394
     - 

The goal on rerouted nets was set from the cone before the first run and stays as set. The patch
and the repair touch 1,348 nets; the router's first pass around the cone had 1,838 violations, and
it rerouted about 900 untouched neighbours to clear them. A try with one free site beside each
cone cell (018b, not kept) lowered the first pass to 1,495 but the count only to 2,244. The miss
is listed in ``signoff/pending``. No ``--release`` run of ``nqe_eco`` was made, and the sign-off
command was not run from a clean checkout for this release. CI on a clean checkout of 1935ca4
rebuilt the 1.0 layout and the ECO layout (its DEF equal byte for byte to this run's) and proved
the ECO's netlist equal to the patched RTL: 11 passed, 0 failed in 22 minutes.
