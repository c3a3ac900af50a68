Kakariki-NQE hand-off views
===========================

The chip takes ``nqe`` as a hard block through the views below, all written from the final
database of the layout by ``make views`` into ``$(BUILD)/handoff``. ``make views-check`` reads
them back with the open tools and fails when a view does not load or its port timing disagrees
with the block's own. ``make views-readback`` reads the GDS, the SPEF of each corner and the SDC
of each mode back in sessions of their own and fails when one does not match the layout. The
views are those of run 029, the layout of release 3.2, with 90,284 cells. The figures here come
from views-029, on the final database of 029. A few statements rest on runs on the views of
release 1.1 (run 019, whose final database lies in ``build/eco/pnr``) or of release 2.0 (run 021)
that were not repeated since:

* **views-029**: the targets ``views``, ``views-check`` and ``views-readback`` in the build folder
  of 029, run by ``make checks`` after the whole sign-off run. They rebuilt no stage of the layout,
  wrote every view, the GDS included, into its ``handoff`` folder, and read them back. The check
  passed (12,576 figures compared, worst difference 1.04 ps, 8 listed, 0 failures), and so did the
  read-back (6 read-backs, 0 failures).
* **views-021**: the same targets on the final database of run 021 (release 2.0). Its first
  read-back failed on 467 endpoints of the shift mode, which the third rule under Views now
  accepts, and ``make views-readback-sdc-fault`` ran on its views.
* **views-019**: the same targets on the final database of run 019, with the views in
  ``build/eco/handoff``. The two runs below started from its views and port timing.
* **views-019-bad-arc**: the SS wrapper session of the check (``scripts/check_views.tcl``) and
  ``scripts/check_views.py``, run outside make and writing only outside ``build/eco``, with
  ``CHECK_MODEL`` set to a copy of the slow model of run 019 in which the late rising arc of
  ``cmd_valid`` (the ``cell_rise`` table of its timing group without ``sdf_cond``) was raised by
  20 ps at all 20 index points. The load log and the FF wrapper timing of views-019 were reused.
* **views-019-trials**: sessions run outside make on run 019's final database and hand-off views,
  writing only outside ``build/eco``, with the router and OpenSTA as the views flow runs them.
  Each repeats the set-up of a model session of ``flow/views.tcl`` or of the wrapper session of
  ``scripts/check_views.tcl`` with one change, which the text names together with the result.
  A copy of the wrapper session without any change gave port timing files identical to those of
  views-019 at SS and FF.

Every figure of views-029 is printed by ``make views`` (the ``views:`` lines of the model logs),
stands in the reports ``check.rpt`` and ``readback.rpt`` in the ``views`` folder of the build, or
was read from the views, logs, port timing files and clock reports of that run, so it can be
refreshed from there. The files of views-019-bad-arc and views-019-trials are not kept in the
build. Statements that rest on them name the run and give run 019's result.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Made by
     - Read back by, and result (views-029)
   * - ``nqe.gds``
     - the layout, cells and SRAMs merged
     - none
     - a copy of the flow's final GDS
     - ``scripts/readback_gds.py`` with KLayout against ``final.def``: top cell ``nqe`` alone,
       bounding box and outline on the die area of the DEF (310.230 by 195.480 um), all 23 SRAMs
       placed as in the DEF, route shapes or vias on every router layer from M2 to M9. It also
       compares the standard cells and the routes with the DEF, as Not checked describes.
       Passed in views-029
   * - ``nqe.lef``
     - abstract: outline, 1,583 signal pins (1,414 on M4, 169 on M5), VDD as 30 and VSS as 31
       M9 straps, obstructions on M1 to M9 and the threshold layers
     - none
     - ``write_abstract_lef`` on the final database
     - fresh OpenROAD session: 310.230 by 195.480 um, 1,583 signal pins, supplies on M9 only,
       no warning
   * - ``nqe_ss.lib``, ``nqe_tt.lib``, ``nqe_ff.lib``
     - timing model of the functional mode: setup and hold at each input, clock-to-output
       delays, clock tree delay, minimum period and pulse width
     - SS, TT, FF, one session each
     - ``write_timing_model`` with the SPEF of the corner and the functional SDC without
       ``set_driving_cell``
     - fresh OpenROAD session: all three read, no warning. OpenSTA wrapper at SS and FF: within
       1.04 ps of the flat block (table below)
   * - ``nqe.v``, ``nqe_power.v``
     - netlist without and with supply connections
     - none
     - ``write_verilog`` on the final database
     - ``nqe.v`` gives the wrapper its ports (1,581 data port bits, 547 inputs and 1,034
       outputs, and two clocks) and is linked by the SPEF and SDC read-backs (656,919 instances,
       94,558 nets). ``nqe_power.v`` was not read back
   * - ``nqe_ss.spef``, ``nqe_tt.spef``, ``nqe_ff.spef``
     - parasitics of 94,375 signal nets. Of the 94,558 nets of the final DEF, 183 have no
       entry, and none of them has a load
     - one extraction, named for each corner
     - OpenRCX on ``final.def``, as sign-off extracts
     - fresh OpenROAD session for each corner (``scripts/readback_timing.tcl``) on ``nqe.v``:
       every driver with a load is annotated. The 183 drivers without parasitics drive no load:
       178 read data outputs of the register files (100 of ``fakeregfile_128x64``, 78 of
       ``fakeregfile_64x64``), 4 ``CON`` outputs of full adders and the unused input
       ``m_axi_rlast``. The same at SS, TT and FF. The SPEF is also read by the sessions that
       write the models and the port timing, and by ``make clocks``
   * - ``nqe_func.sdc``, ``nqe_shift.sdc``
     - the constraints of each mode as timed after the tree
     - written at SS
     - ``write_sdc -map_hpins`` after the SPEF and the project's SDC were read
     - fresh OpenROAD session for each mode with the SS libraries and ``nqe.v``
       (``scripts/readback_timing.tcl``, ``check_setup``): both read without error and define
       ``clk`` and ``ring_clk``. No open endpoint in the functional mode, and in shift mode none
       but those behind clock gates held open by ``scan_en`` (below). Compared with the models'
       reference registers as described under Constraints

In both modes ``check_setup`` also names the first stages of the two reset synchronizers as
unconstrained, although ``set_max_delay`` bounds them (slack 757.7 ps from ``rst_n`` and
9,957.1 ps from ``ring_rst_n`` in the functional mode), and the missing input delays of ``rst_n``
and ``ring_rst_n``. The read-back prints these and does not judge them (see Resets).

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1 by case analysis, and OpenSTA
then passes no rising edge through the gate. Nothing behind a gate has a clocked arrival, so
``check_setup`` names 7,792 endpoints in shift mode as unconstrained. The sign-off command times
these gates itself, and its constrained and SDC checks passed in shift mode in the whole sign-off
run of 029. The read-back session therefore marks an open endpoint as gated when one of these
holds:

* the clock pin of its register or macro is driven from the GCLK of an open gate through buffers
  and inverters only (the scan inputs behind the register gates, and the write data of the fetch
  buffer SRAMs), or
* every startpoint of its fan-in is such a register or macro while its own clock is present (the
  scan inputs and ``scan_out`` ports that follow a gated register in the chain, and the 119
  registers that take the read data of the queue-context SRAMs), or
* it is an output port whose budget counts from a reference register behind an open gate, or every
  startpoint of its fan-in is an input port of that kind or a register of the first rule. In run
  029 this rule covers nothing, because the reference register of ``clk`` is clocked straight from
  the tree (see Constraints). Where the reference sits behind a register gate, as in runs 021e and
  027, it covers the register pins that take only input ports of ``clk``: the data pins of the
  flops that capture the data inputs and the scan inputs of the first flops of the ``clk`` chains,
  466 pins in 027 (467 in 021e).

In views-029, 7,554 of the endpoints meet the first rule and 238 the second, among them
``scan_out[0]``, which follows ``u_fetch.first_beat[2]`` behind a gate of the fetch unit.

A gate counts as open only when its SE is 1, its CLK carries a clock and is not constant, and no
``set_disable_timing`` touches it or the buffers behind it, so that a clock cut anywhere else
still fails. The check accepts gated endpoints only in the modes of ``READBACK_GATED_MODES``
(``shift``) and fails on every other open endpoint. The 119 queue-context registers, which
``READBACK_LISTED`` used to name by four patterns, all meet the second rule, so the list is now
empty. It is kept for endpoints that no rule covers.

.. list-table:: Shift-mode SDC read-back
   :header-rows: 1

   * - Endpoints named by ``check_setup``
     - before the rules (run 021)
     - with the rules (029)
   * - gated, accepted
     - none
     - 7,792 (behind 425 of the 451 gates)
   * - listed, accepted
     - 119
     - none
   * - open, failing
     - 7,673
     - none
   * - bounded by a path delay only (reset synchronizers)
     - 2
     - 2

The first column was read on an earlier try of run 021 with the check as it was then, and was not
repeated since. In that try (021d) the reference register of ``clk`` was not gated, and the
read-back named 7,792 endpoints. The second column is that of views-029.

``make views-readback-sdc-fault`` also reads two broken copies of the shift SDC. Without the
``create_clock`` of ``ring_clk`` the registers of that clock fail as unconstrained, and with the
clock arc of one gate (``u_axi_write.g_queue[0].g_slice[0]``) disabled the 32 registers of
``u_axi_write.queue`` behind it fail on their D and SI pins. This was seen on the views of run 021
and was not repeated since.

The ASAP7 extraction rules hold a single corner, so the three SPEF files are the same extraction. In
views-029 the three files are identical byte for byte. Each model is written with only the libraries
of its own corner loaded. In views-019-trials, which were not repeated since, a fast model written
with the libraries of all three corners loaded was wrong in every set-up we tried. With the three
corners defined and the model written for FF, its arcs matched the hand-off fast model, but it took
the slow corner's minimum periods (863.6 ps for ``clk`` and 572.3 ps for ``ring_clk``, against 505.7
and 321.1 ps). Without a corner named the command stopped with an error. With the libraries of all
three corners read into one corner, the model took its delays from the libraries read last and its
operating conditions from those read first, so with the slow libraries read last the fast model had
every table of the slow one.

The models are written from a copy of the functional SDC without ``set_driving_cell``, so that no
input's driving cell, the clock's included, can enter an arc. In views-019-trials a slow model
written with that line kept was identical to the hand-off model byte for byte, so the router
leaves the driving cell out of the model today, and the copy only guards against a change there.

The SRAMs have typical views only
---------------------------------

The 23 SRAM macros have a single typical Liberty view, which the SDC derates by 10% early and late
in place of real SS and FF views. Every figure that includes an SRAM arc is therefore an estimate
at SS and FF. In views-029 the following figures rest, or may rest, on them:

* the FF hold slack of the block on the hand-off SPEF, +10.5 ps, whose worst path runs from
  ``u_fetch.first_beat[117]`` to the pin ``wd_in[117]`` of the fetch buffer SRAM
  ``u_fetch_buffer.u_memory.u_bank0_slice0``, against the typical view's hold of 50 ps
  (estimate), and the other FF hold paths into the SRAMs (estimates)
* the SS setup paths into the SRAMs, the nearest of them +45.9 ps from
  ``u_interrupts.stage3_entries[2]`` through the coalescing threshold test to the pin
  ``wdata_in[30]`` of the coalescing-state SRAM ``u_interrupts.u_coalescing.u_bank1_slice0``,
  against the typical view's setup of 50 ps (estimates)
* the minimum period of ``clk`` in the TT and FF models (553.8 ps and 462.0 ps). The setup groups
  of ``clk`` in ``nqe_tt.paths.rpt`` and ``nqe_ff.paths.rpt`` hold only output paths from
  ``u_tags.cmd_data`` and, at FF, the input ``cmd_ready`` into ``u_tags.output_count`` and
  ``u_tags.output_valid``, so the internal paths behind these periods are not in the reports and
  may end at an SRAM (estimates)
* the models' clock tree delays of ``clk`` (359 to 434 ps late at SS, over both edges and the
  clock slews of the table), to the extent that they include the SRAMs' clock pins, which were
  not separated (estimates)

The SS setup slack of the block on the hand-off SPEF, +44.2 ps, touches no SRAM. Its worst path
runs from ``u_interrupts.stage3_entries[2]`` through the same threshold test to the register
``u_interrupts.stage3_word[94]``, and the minimum period of ``clk`` in the slow model, 755.8 ps, is
the period less that slack. Of the other four paths of the setup group of ``clk`` in
``nqe_ss.paths.rpt``, two are coalescing writes into the SRAMs (+45.9 and +47.2 ps) and two start
at the input ``m_axi_awready`` (+49.2 ps). The coalescing write has +45.9 ps on the derated typical
view, but its margin on a real slow view is not known. The nearest FF hold path that touches no
SRAM has +11.6 ps, from ``u_ring_crossing.answer_data[14]`` to the scan input of
``u_ring_crossing.answer_data[2]``.

No port path passes an SRAM. The port timing table, which marks every path that touches a macro
pin, has none at SS or FF in views-029, so the setup, hold and clock-to-output arcs of the models
do not rest on the typical views. The mark itself was seen set in views-019-trials, in a session
at FF with the model's constraints. The block's worst hold path there (+9.4 ps, from
``u_fetch.beat_data[140]`` to the pin ``wd_in[140]`` of the fetch buffer's SRAM
``u_bank0_slice1``) carried the mark, and the fourth worst, the first that touches no macro
(+10.5 ps, into the scan input of a queue register of the AXI write unit), did not. The TT model
is consistent with the SRAM views, which are typical.

Warnings
--------

The fresh OpenROAD session (``openroad -no_init -threads 4``) that reads the technology LEF,
``nqe.lef`` and the three models printed no warning and no error in views-029, only the note on
the thread count and the two notes on the LEF files read. The check fails on any warning or error
in that log, so a warning that appears with a later layout must be read and explained here before
the check passes again.

The OpenSTA session of the wrapper prints twenty warnings (1212, "timing group from output
port") at each corner in views-029: ten for each of the kit's LVT and SLVT SIMPLE libraries of
the corner, at lines 13156, 13189, 13222, 13255, 13288, 13321, 13354, 14748, 14781 and 14814.
They come from the ASAP7 library itself, not from a hand-off view, and are the same in every
session that reads it. The SPEF and SDC read-back sessions print the same twenty, and five
warnings (ORD-2011) that a filler or tap cell master of the LEF has no Liberty cell. The read-back
accepts these two kinds and fails on any other line that is not a note. The GDS read-back printed
nothing.

One warning comes from the router while the views are written. In each model session it warns
that the model leaves out path exceptions with ``-through`` or ``-to``. The only such
exceptions are the clock-to-clock bounds between ``clk`` and ``ring_clk``, which lie inside the
block. Every port figure agrees within the tolerance, so no port arc lost an exception. The
sessions that write the LEF, the netlists, the SDC files, the SPEF and the flat port timing print
no warning, only notes.

Port timing
-----------

The check times the models in a wrapper netlist with one ``DFFHQNx1_ASAP7_75t_L`` on each of the
1,581 data port bits, each clocked by the clock of its port, in OpenSTA at SS and FF. The same
port figures are measured flat on the final database with the SPEF of the corner in the router.
Every figure counts from the block's clock pin:

* an input gets its setup and hold time, i.e. how long before (setup) or after (hold) the clock
  edge at the pin the data must be stable, for a rising and a falling data edge
* an output gets its latest and earliest clock-to-output delay, for each data edge

For the flat figures the budgets are counted from the clock port rather than from a register, so
that no clock reconvergence credit enters an input's figure. The uncertainty is set to zero in
both. Each flat input is driven by the same flop as in the wrapper and each output is loaded
with the flop's data pin, so both see the same slews and loads. The wrapper's clocks are
propagated, because with ideal clocks OpenSTA takes the model's clock tree delay for ideal network
latency and leaves it out. In views-019-trials (not repeated since), with ideal clocks in the
wrapper, the latest outputs came out 285 ps early on average at SS (173 ps at FF), and at SS the
inputs' setup figures rose by 217 ps and their hold figures fell by 271 ps on average.

The models' clock-to-output arcs carry no derate, while their setup and hold arcs do. The
wrapper therefore applies the global 5% derates of the hand-off SDC, as the chip will to the block
as a cell. In views-019-trials, with the wrapper timed without them, the latest outputs came out
19.5 ps (SS) and 11.3 ps (FF) early on average and the earliest 18.6 ps and 10.8 ps late, while
no setup or hold figure moved by more than 0.01 ps. A chip that times the block without the 5%
cell derate is therefore optimistic on every output, for setup and for hold. In views-019-bad-arc
the 20 ps added to the model's arc came out as 21 ps (20 ps with the 5% late derate) on top of
the 0.52 ps that views-019 shows for the same figure.

The tolerance is 2 ps. The model's tables are linear between their index points, while the flat
timing interpolates each cell's own tables, so a small residual is expected. In the SS and FF
models of views-029 each clock-to-output table has its own load axis of three to six points, from
the output pin's own capacitance (0.17 to 18.57 fF) to 92.16 fF, and an axis of five to seven clock
slews from 0 to 320 ps. The largest difference, -1.04 ps, is on the setup figure of ``scan_in[0]``
for a rising edge at SS. Two picoseconds is a quarter of the hold uncertainty, and a wrong arc
shows far above it.

.. list-table:: Model in the wrapper against the flat block (views-029)
   :header-rows: 1

   * - Corner
     - Check
     - Figures
     - Worst difference
     - Port
   * - SS
     - setup
     - 1,086
     - -1.04 ps
     - ``scan_in[0]`` rise
   * - SS
     - hold
     - 1,086
     - +0.90 ps
     - ``scan_in[0]`` rise
   * - SS
     - latest output
     - 2,058
     - +0.90 ps
     - ``scan_out[12]`` fall
   * - SS
     - earliest output
     - 2,058
     - -0.46 ps
     - ``cmd_data[469]`` fall
   * - FF
     - setup
     - 1,086
     - -1.01 ps
     - ``scan_in[0]`` rise
   * - FF
     - hold
     - 1,086
     - +0.88 ps
     - ``scan_in[0]`` rise
   * - FF
     - latest output
     - 2,058
     - +0.51 ps
     - ``scan_out[13]`` fall
   * - FF
     - earliest output
     - 2,058
     - -0.25 ps
     - ``cmd_data[469]`` fall

The worst difference of the 12,576 figures compared is 1.04 ps, with no failure. Five outputs
(``m_axi_arlen[0]`` and ``[7:4]``) are constant and have no arc in either view, and
``m_axi_rlast`` and ``scan_en`` have none either, since the first is unused and the second is held
at 0 in this mode. The check fails where a port is timed in one view only.

With the bad arc of views-019-bad-arc, which was not repeated since, the check failed as it should
(``scripts/check_views.py`` exited with status 1, which stops ``make``)::

    ss     late      2058    +21.52  cmd_valid rise
    FAIL ss: cmd_valid rise late differs by +21.52 ps (flat 449.01, model 470.53)
    views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 21.52 ps, 8 listed, 1 failures

Resets
------

``rst_n`` and ``ring_rst_n`` are listed: the check prints them but does not judge them. The block
bounds each reset with ``set_max_delay -ignore_clock_latency`` at one period of its clock, which a
Liberty arc cannot express. The model turns the bound into an ordinary setup arc against the clock
pin, which includes the clock tree delay to the synchronizer and so is looser than the block's
bound by that delay. Neither view times hold on a reset, since the block does not check it.

.. list-table:: Reset inputs, setup for a rising edge (views-029)
   :header-rows: 1

   * - Port
     - Corner
     - Flat, port to first stage with setup
     - Model setup arc
   * - ``rst_n``
     - SS
     - 55.9 ps
     - -218.2 ps
   * - ``rst_n``
     - FF
     - 28.9 ps
     - -144.9 ps
   * - ``ring_rst_n``
     - SS
     - 47.2 ps
     - -30.4 ps

The chip should not rely on the model for the resets. It should bound its own wire to each reset
pin with ``set_max_delay -ignore_clock_latency`` at the period less the flat figure at SS (800
minus 56 ps for ``rst_n``, 10,000 minus 47 ps for ``ring_rst_n``), with ``set_false_path -hold``.

Constraints
-----------

The project's SDC sources the sign-off SDC procedures and takes each port budget from the mean
clock arrival of all registers of the clock (``at_mean_arrival``), not of the port registers. Each
register's arrival is taken midway between its early and late arrival, macros and clock gates are
left out, and the register nearest the mean becomes the reference. For ``clk`` at SS in run 029
the mean is 309.2 ps, on the hand-off SPEF and with the SDC as written. ``write_sdc`` resolves that
into plain ``set_input_delay`` and ``set_output_delay`` lines with ``-reference_pin`` on one
register's clock pin, so the written SDC sources nothing and needs no file outside the hand-off.
The budget values (365, 455, 5,000 and 3,000 ps, 0 for hold) stay as they were. What is frozen is
the choice of the reference register, made at SS on the hand-off SPEF, and the mean itself is lost.
In views-029 both hand-off SDC files name the two reference registers of the table below. The
choice changes with every clock tree. In run 027 they were
``u_queue_pointers.sq_tail[280]$_SDFF_PP0_`` and ``u_ring_crossing.payload_data[7]$_DFFE_PP_``, in
run 025b ``u_interrupts.pending[99]$_DFF_P_`` and ``u_ring_node.ring_out_data[30]$_DFF_P_``, in
run 021 ``u_fetch.descriptor_sq[880]$_DFF_P_`` and ``u_ring_node.ring_out_data[17]$_DFF_P_``, and
in run 019 ``u_fetch.descriptor_cq[183]$_DFFE_PP_`` and ``u_ring_node.ring_out_data[35]$_DFF_P_``.

In run 029 the reference of ``clk`` is clocked from a leaf buffer of the tree
(``clknet_leaf_173_clk``) and not from a register clock gate, so in shift mode the inputs of ``clk``
have a clocked arrival. In run 027 it was clocked from the tail gate of one SQ
(``u_queue_pointers.g_sq[23].u_tail_gate``), and in run 021e from a gate of the fetch unit. Such a
gate passes the clock in the functional mode, but in shift mode OpenSTA then has no clock at the
reference, and the inputs of ``clk`` have no clocked arrival there. Whether the reference sits
behind a gate changes with the layout, so a chip that times scan shift flat with ``nqe_shift.sdc``
must check for that, as the read-back does with its third rule. The figures of the table are taken
midway between early and late arrival from the sink lines of the clock reports of 029
(``clock_func_*.rpt`` of ``make clocks`` in the ``pnr`` folder of the build), which read the
functional SDC and the hand-off SPEF.

.. list-table:: Reference registers against the mean register arrival (run 029)
   :header-rows: 1

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_post.stage4_data[17]$_DFF_P_``
     - 309.2 ps, mean 309.2 ps
     - 232.4 ps, mean 233.7 ps
     - 189.0 ps, mean 191.1 ps
   * - ``ring_clk``
     - ``u_ring_crossing.payload_data[6]$_DFFE_PP_``
     - 110.1 ps, mean 110.1 ps
     - 80.8 ps, mean 80.9 ps
     - 64.5 ps, mean 64.8 ps

The frozen reference is therefore at most 2.1 ps early against the mean (``clk`` at FF) and
nowhere late by more than 0.1 ps. The model logs print lower figures (297.0 ps for ``clk`` at SS),
because the model sessions read a copy of the SDC without ``set_driving_cell`` and so leave out
the BUFx2 in front of the clock pin. The reference pins are inner pins of the flat netlist, so the
hand-off SDC serves only where the block is timed flat with ``nqe.v`` and the SPEF. With the
Liberty models the pins do not exist, and the chip's SDC must not take the block's port lines over.

In the chip, the block's ports need no budget of their own when the neighbours are timed together
with the model: the model's arcs already hold the block's part, counted from its ``clk`` pin, and
the chip's own registers and uncertainty complete each path. Where a neighbour is built alone and
needs a budget, the recommended budget is the block's figures counted from the clock at the
block's ``clk`` pin plus the mean register arrival of the corner (table above), which is what
the block's budgets of 365 ps (west) and 455 ps (east) count from. The chip's tree must then
be balanced to that mean, as the integration notes ask.

Not checked
-----------

``nqe_power.v`` was not read back by a separate session. In views-019 the GDS read-back compared
only the top cell, the outline, the SRAM placements and the presence of routes on each layer, so it
could not tell two layouts of the ECO apart and passed on the GDS of run 018. It now also requires
every standard cell of the DEF, fillers and taps included, to be a reference of its master at the
DEF's origin and orientation, and each metal layer and each via to have as many shapes or references
in the GDS as the DEF has wire segments and patches or vias. It still compares counts, not the
shapes. In views-029 it passed on the GDS of 029. On run 019's ``final.def`` it passes with
run 019's GDS and fails with the GDS of release 1.0, which lacks 3,736 of the DEF's cells at their
placement and has other shape and via counts on M2 to M7. ``make views-readback-gds-fault`` shows
that failure when ``READBACK_OTHER_GDS`` and ``READBACK_OTHER_DEF`` name another layout of the same
outline. That target was not run on 3.0, 3.1 or 3.2. The SPEF read-back checks which drivers are
annotated, not the values. The shift mode has no model, since the models are of the functional
mode and ``scan_en`` is constant there, so scan shift across the block must be timed flat with the
netlist, the SPEF and ``nqe_shift.sdc``.
