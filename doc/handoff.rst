Kakariki-NQE hand-off views
===========================

The chip takes ``nqe`` as a hard block through the views below, all written from the final
database of the layout by ``make views`` into ``$(BUILD)/handoff``. ``make views-check`` reads
them back with the open tools and fails when a view does not load or its port timing disagrees
with the block's own. The views are those of run 017, the layout of commit bab23af. Its ECO
stage repairs the slew of the ``scan_en`` net too, which added one buffer and resized one cell
against run 016 (commit d975033), for 118,455 cells against 118,454. The figures here come from two runs on the final database of run 017, which
lies in ``build/r017/pnr``:

* **views-017**: ``make views views-check BUILD=build/r017``, which wrote the views of run 017
  into ``build/r017/handoff`` and read them back. After views-017-bad-arc, ``make views-check
  BUILD=build/r017`` was run once more on the same views. It rebuilt no stage and no view,
  passed, and wrote a report identical to the first.
* **views-017-bad-arc**: ``make views-check BUILD=build/r017`` with ``CHECK_MODEL_SS`` set to a
  copy of the slow model of run 017 in which the late rising arc of ``cmd_valid`` (the
  ``cell_rise`` table of its timing group without ``sdf_cond``) was raised by 20 ps at every
  index point. The target only reads the views and rewrites the load log, the wrapper port
  timing, the logs of the two wrapper sessions and the report, so no stage or view was rebuilt.

Every figure below is printed by ``make views`` (the ``views:`` lines of the model logs), stands
in the report ``build/r017/views/check.rpt``, or was read from the views, logs and port timing
files of views-017, so it can be refreshed from there. The few statements that rest on the
earlier layout of run 010 and were not repeated on run 017 say so.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Made by
     - Read back by, and result (views-017)
   * - ``nqe.gds``
     - the layout, cells and SRAMs merged
     - none
     - a copy of the flow's final GDS
     - not read back by the views check
   * - ``nqe.lef``
     - abstract: outline, 1,583 signal pins (1,414 on M4, 169 on M5), VDD and VSS as 32 M9
       straps each, obstructions on M1 to M9 and the threshold layers
     - none
     - ``write_abstract_lef`` on the final database
     - fresh OpenROAD session: 322.650 by 203.580 um, 1,583 signal pins, supplies on M9 only,
       no warning
   * - ``nqe_ss.lib``, ``nqe_tt.lib``, ``nqe_ff.lib``
     - timing model of the functional mode: setup and hold at each input, clock-to-output
       delays, clock tree delay, minimum period and pulse width
     - SS, TT, FF, one session each
     - ``write_timing_model`` with the SPEF of the corner and the functional SDC without
       ``set_driving_cell``
     - fresh OpenROAD session: all three read, no warning. OpenSTA wrapper at SS and FF: within
       0.91 ps of the flat block (table below)
   * - ``nqe.v``, ``nqe_power.v``
     - netlist without and with supply connections
     - none
     - ``write_verilog`` on the final database
     - ``nqe.v`` gives the wrapper its ports (1,581 data port bits, 547 inputs and 1,034
       outputs, and two clocks). ``nqe_power.v`` was not read back
   * - ``nqe_ss.spef``, ``nqe_tt.spef``, ``nqe_ff.spef``
     - parasitics of 122,397 signal nets. Of the 122,584 nets of the final DEF, 187 have no
       entry, among them the unused input ``m_axi_rlast``. The others were not looked into
     - one extraction, named for each corner
     - OpenRCX on ``final.def``, as sign-off extracts
     - read by the sessions that wrote the models and the port timing, and by ``make clocks``
   * - ``nqe_func.sdc``, ``nqe_shift.sdc``
     - the constraints of each mode as timed after the tree
     - written at SS
     - ``write_sdc -map_hpins`` after the SPEF and the project's SDC were read
     - compared with the models' reference registers as described under Constraints. They were
       not read by a separate session

The ASAP7 extraction rules hold a single corner, so the three SPEF files are the same extraction;
in views-017 the three files are identical byte for byte. Each model is written with only the
libraries of its own corner loaded, because on run 010's layout a model written with several
corners loaded took the slow clock-to-output at the fast corner. The models are written from a
copy of the functional SDC without ``set_driving_cell``, because the model counts an input's
driving cell, the clock's included, into every arc.

The SRAMs have typical views only
---------------------------------

The 23 SRAM macros have a single typical Liberty view, which the SDC derates by 10% early and late
in place of real SS and FF views. Every figure that includes an SRAM arc is therefore an estimate
at SS and FF. In views-017 the following figures rest on them:

* the FF hold slack of the block on the hand-off SPEF, +9.4 ps, whose worst path ends at the
  fetch buffer's SRAM ``u_fetch_buffer.u_memory.u_bank0_slice1`` (estimate)
* the SS setup slack of the block on the hand-off SPEF, +51.9 ps, whose worst path ends at the
  SRAM ``u_interrupts.u_coalescing.u_bank1_slice0`` (estimate)
* the minimum period of ``clk`` in each model (857.1 ps at SS, 621.3 ps at TT, 503.4 ps at FF)
  and the worst internal slacks of ``nqe_*.paths.rpt``, because internal paths end at SRAMs too
  (estimates)
* the models' clock tree delays of ``clk`` (298 to 359 ps late at SS, over both edges and the
  clock slews of the table), to the extent that they include the SRAMs' clock pins, which were
  not separated (estimates)

No port path passes an SRAM. The port timing table, which marks every path that touches a macro
pin, has none at SS or FF in views-017, so the setup, hold and clock-to-output arcs of the models
do not rest on the typical views. The mark itself was seen set on run 010's layout, on the block's
worst FF hold path there, which ended at the fetch buffer's SRAM ``u_bank1_slice1``; it was not
tried again on run 017. The TT model is consistent with the SRAM views, which are typical.

Warnings
--------

The fresh OpenROAD session (``openroad -no_init -threads 4``) that reads the technology LEF,
``nqe.lef`` and the three models printed no warning and no error in views-017, only the note on
the thread count and the two notes on the LEF files read. The check fails on any warning or error
in that log, so a warning that appears with a later layout must be read and explained here before
the check passes again.

The OpenSTA session of the wrapper prints twenty warnings (1212, "timing group from output
port") at each corner in views-017: ten for each of the kit's LVT and SLVT SIMPLE libraries of
the corner, at lines 13156, 13189, 13222, 13255, 13288, 13321, 13354, 14748, 14781 and 14814.
They come from the ASAP7 library itself, not from a hand-off view, and are the same in every
session that reads it.

One warning comes from the router while the views are written. In each model session it warns
(LPN-0006) that the model leaves out path exceptions with ``-through`` or ``-to``. The only such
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
latency and leaves it out, which on run 010's layout put the outputs 85 ps early at SS.

The models' clock-to-output arcs carry no derate, while their setup and hold arcs do. The
wrapper therefore applies the global 5% derates of the hand-off SDC, as the chip will to the block
as a cell. On run 010's layout, without them the latest outputs came out 23 ps (SS) and 14 ps (FF)
early on average and the earliest 22 ps and 13 ps late, so a chip that times the block without
the 5% cell derate is optimistic on every output, for setup and for hold. This comparison was not
repeated on run 017. In views-017-bad-arc the 20 ps added to the model's arc came out as 21 ps
(20 ps with the 5% late derate) on top of the 0.53 ps that views-017 shows for the same figure.

The tolerance is 2 ps. The model's tables are linear between their index points, while the flat
timing interpolates each cell's own tables, so a small residual is expected. In the models of
views-017 each clock-to-output table has its own load axis of three to seven points, from the
output pin's own capacitance (0.16 to 13.6 fF) to 92.16 fF, and an axis of five to seven clock
slews from 0 to 320 ps. The largest difference, 0.91 ps, is on an output, ``scan_out[12]``,
whose load of about 0.8 fF (0.25 fF of the model's pin and 0.55 fF of the flop's data pin) falls
in the first segment of its late falling arc's load axis, 0.25 to 2.88 fF. Two picoseconds is a
quarter of the hold uncertainty, and a wrong arc shows far above it.

.. list-table:: Model in the wrapper against the flat block (views-017)
   :header-rows: 1

   * - Corner
     - Check
     - Figures
     - Worst difference
     - Port
   * - SS
     - setup
     - 1,086
     - +0.31 ps
     - ``ring_in_data[56]`` fall
   * - SS
     - hold
     - 1,086
     - +0.23 ps
     - ``db_data[36]`` rise
   * - SS
     - latest output
     - 2,058
     - +0.91 ps
     - ``scan_out[12]`` fall
   * - SS
     - earliest output
     - 2,058
     - -0.49 ps
     - ``irq_vector[5]`` fall
   * - FF
     - setup
     - 1,086
     - -0.24 ps
     - ``db_data[36]`` rise
   * - FF
     - hold
     - 1,086
     - +0.20 ps
     - ``db_data[36]`` rise
   * - FF
     - latest output
     - 2,058
     - +0.49 ps
     - ``scan_out[15]`` rise
   * - FF
     - earliest output
     - 2,058
     - -0.26 ps
     - ``cpl_credit`` fall

The worst difference of the 12,576 figures compared is 0.91 ps, with no failure. Five outputs
(``m_axi_arlen[0]`` and ``[7:4]``) are constant and have no arc in either view, and
``m_axi_rlast`` and ``scan_en`` have none either, since the first is unused and the second is held
at 0 in this mode. The check fails where a port is timed in one view only.

With the bad arc of views-017-bad-arc the check failed as it should (``make`` stopped with an
error)::

    ss     late      2058    +21.53  cmd_valid rise
    FAIL ss: cmd_valid rise late differs by +21.53 ps (flat 448.58, model 470.11)
    views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 21.53 ps, 8 listed, 1 failures

Resets
------

``rst_n`` and ``ring_rst_n`` are listed: the check prints them but does not judge them. The block
bounds each reset with ``set_max_delay -ignore_clock_latency`` at one period of its clock, which a
Liberty arc cannot express. The model turns the bound into an ordinary setup arc against the clock
pin, which includes the clock tree delay to the synchronizer and so is looser than the block's
bound by that delay. Neither view times hold on a reset, since the block does not check it.

.. list-table:: Reset inputs, setup for a rising edge (views-017)
   :header-rows: 1

   * - Port
     - Corner
     - Flat, port to first stage with setup
     - Model setup arc
   * - ``rst_n``
     - SS
     - 68.7 ps
     - -185.4 ps
   * - ``rst_n``
     - FF
     - 34.1 ps
     - -124.9 ps
   * - ``ring_rst_n``
     - SS
     - 45.0 ps
     - -4.6 ps

The chip should not rely on the model for the resets. It should bound its own wire to each reset
pin with ``set_max_delay -ignore_clock_latency`` at the period less the flat figure at SS (909
minus 69 ps for ``rst_n``, 10,000 minus 45 ps for ``ring_rst_n``), with ``set_false_path -hold``.

Constraints
-----------

The project's SDC sources the sign-off SDC procedures and takes each port budget from the mean
clock arrival at the port registers (``at_mean_arrival``). ``write_sdc`` resolves that into plain
``set_input_delay`` and ``set_output_delay`` lines with ``-reference_pin`` on one register's clock
pin, so the written SDC sources nothing and needs no file outside the hand-off. The budget values
(365, 455, 5,000 and 3,000 ps, 0 for hold) stay as they were. What is frozen is the choice of the
reference register, made at SS on the hand-off SPEF, and the mean itself is lost. In views-017
the hand-off SDC names the same two reference registers as the model logs below:

.. list-table:: Reference registers against the mean port register arrival (views-017)
   :header-rows: 1

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_arbiter.search_request[101]$_DFFE_PP_``
     - 270.4 ps, mean 270.4 ps
     - 202.4 ps, mean 203.3 ps
     - 164.1 ps, mean 165.3 ps
   * - ``ring_clk``
     - ``u_ring_node.ring_out_data[35]$_DFF_P_``
     - 55.2 ps, mean 55.2 ps
     - 41.9 ps, mean 41.8 ps
     - 34.6 ps, mean 34.4 ps

The frozen reference is therefore at most 1.2 ps early against the mean (``clk`` at FF) and at
most 0.2 ps late (``ring_clk`` at FF). The reference pins are inner pins of the flat netlist, so
the hand-off SDC serves only where the block is timed flat with ``nqe.v`` and the SPEF. With the
Liberty models the pins do not exist, and the chip's SDC must not take the block's port lines
over.

In the chip, the block's ports need no budget of their own when the neighbours are timed together
with the model: the model's arcs already hold the block's part, counted from its ``clk`` pin, and
the chip's own registers and uncertainty complete each path. Where a neighbour is built alone and
needs a budget, the recommended budget is the block's figures counted from the clock at the
block's ``clk`` pin plus the mean port register arrival of the corner (table above), which is
what the block's budgets of 365 ps (west) and 455 ps (east) count from. The chip's tree must then
be balanced to that mean, as the integration notes ask.

Not checked
-----------

The GDS, ``nqe_power.v``, the SPEF and the two SDC files were not read back by a separate session
of the views check. The shift mode has no model, since the models are of the functional mode and
``scan_en`` is constant there, so scan shift across the block must be timed flat with the netlist,
the SPEF and ``nqe_shift.sdc``.
