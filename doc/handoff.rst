Kakariki-NQE hand-off views
===========================

The chip takes ``nqe`` as a hard block through the views below, all written from the final
database of the layout by ``make views`` into ``build/handoff``. ``make views-check`` reads them
back with the open tools and fails when a view does not load or its port timing disagrees with the
block's own. The figures here come from two runs on the layout of run 010 (commit caf3608), whose
database lay in ``build/next/pnr``:

* **views-010**: ``make views-check BUILD=build/views_h PNR_DIR=build/next/pnr`` with ``-o`` on
  that folder's ``13_finish.odb``, ``final.def`` and ``final.gds``, so that no stage was rebuilt.
* **views-010-bad-arc**: the same command with ``CHECK_MODEL_SS`` set to a copy of the slow model
  in which the late rising arc of ``cmd_valid`` was raised by 20 ps.

The final layout will differ. Every figure below is printed by ``make views`` (the ``views:``
lines of the model logs) or stands in ``build/views/check.rpt``, so it can be refreshed from there.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Made by
     - Read back by, and result (views-010)
   * - ``nqe.gds``
     - the layout, cells and SRAMs merged
     - none
     - a copy of the flow's final GDS
     - not read back by the views check; sign-off run 011 read the GDS of this layout
   * - ``nqe.lef``
     - abstract: outline, 1,583 signal pins on M4 and M5, VDD and VSS as 32 M9 straps each,
       obstructions on M1 to M9 and the threshold layers
     - none
     - ``write_abstract_lef`` on the final database
     - fresh OpenROAD session: 329.130 by 207.360 um, 1,583 signal pins, supplies on M9 only,
       no warning
   * - ``nqe_ss.lib``, ``nqe_tt.lib``, ``nqe_ff.lib``
     - timing model of the functional mode: setup and hold at each input, clock-to-output
       delays, clock tree delay, minimum period and pulse width
     - SS, TT, FF, one session each
     - ``write_timing_model`` with the SPEF of the corner and the functional SDC without
       ``set_driving_cell``
     - fresh OpenROAD session: all three read, no warning. OpenSTA wrapper at SS and FF: within
       1.02 ps of the flat block (table below)
   * - ``nqe.v``, ``nqe_power.v``
     - netlist without and with supply connections
     - none
     - ``write_verilog`` on the final database
     - ``nqe.v`` gives the wrapper its ports (1,581 data port bits and two clocks).
       ``nqe_power.v`` was not read back
   * - ``nqe_ss.spef``, ``nqe_tt.spef``, ``nqe_ff.spef``
     - parasitics of every signal net (125,692)
     - one extraction, named for each corner
     - OpenRCX on ``final.def``, as sign-off extracts
     - read by the sessions that wrote the models and the port timing, and by ``make clocks``
   * - ``nqe_func.sdc``, ``nqe_shift.sdc``
     - the constraints of each mode as timed after the tree
     - written at SS
     - ``write_sdc -map_hpins`` after the SPEF and the project's SDC were read
     - reviewed as described under Constraints. They were not read by a separate session

The ASAP7 extraction rules hold a single corner, so the three SPEF files are the same extraction.
Each model is written with only the libraries of its own corner loaded, because a model written
with several corners loaded took the slow clock-to-output at the fast corner. The models are
written from a copy of the functional SDC without ``set_driving_cell``, because the model counts an
input's driving cell, the clock's included, into every arc.

The SRAMs have typical views only
---------------------------------

The 23 SRAM macros have a single typical Liberty view, which the SDC derates by 10% early and late
in place of real SS and FF views. Every figure that includes an SRAM arc is therefore an estimate
at SS and FF. In views-010 the following figures rest on them:

* the FF hold slack of the block, +8.9 ps, whose worst path ends at the fetch buffer's SRAM
  ``u_fetch_buffer.u_memory.u_bank1_slice1`` (estimate)
* the minimum period of each model (833.5 ps at SS, 598.4 ps at TT, 510.1 ps at FF) and the
  worst internal slacks of ``nqe_*.paths.rpt``, because internal paths end at SRAMs too
  (estimates)
* the models' clock tree delays (371 to 442 ps late at SS), to the extent that they include the
  SRAMs' clock pins, which we did not separate (estimates)

No port path passes an SRAM. The port timing table, which marks every path that touches a macro
pin, has none at SS or FF, so the setup, hold and clock-to-output arcs of the models do not rest
on the typical views. The mark itself was seen set on the block's worst FF hold path, which ends at
the SRAM named above. The TT model is consistent with the SRAM views, which are typical.

Warnings
--------

The fresh OpenROAD session (``openroad -no_init -threads 4``) that reads the technology LEF,
``nqe.lef`` and the three models printed no warning and no error in views-010, only the two
notes on the LEF files read. The check fails on any warning or error in that log, so a warning
that appears with a later layout must be read and explained here before the check passes again.

The OpenSTA session of the wrapper prints two warnings (1212, "timing group from output port")
for lines 14781 and 14814 of the kit's SLVT SIMPLE library at each corner. They come from the
ASAP7 library itself, not from a hand-off view, and are the same in every session that reads it.

Two notes come from the router while the views are written. In the model sessions it warns that
the model leaves out exceptions with ``-through`` or ``-to``. The only such exceptions are the
clock-to-clock bounds between ``clk`` and ``ring_clk``, which lie inside the block. Every port figure agrees within the tolerance, so no port arc lost an exception. The sessions
that write the LEF, the netlists, the SDC files, the SPEF and the flat port timing print no
warning.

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
latency and leaves it out, which put the outputs 85 ps early at SS.

The models' clock-to-output arcs carry no derate, while their setup and hold arcs do. The
wrapper therefore applies the global 5% derates of the hand-off SDC, as the chip will to the block
as a cell. Without them the latest outputs came out 23 ps (SS) and 14 ps (FF) early on average and the
earliest 22 ps and 13 ps late, so a chip that times the block without the 5% cell derate is
optimistic on every output, for setup and for hold.

The tolerance is 2 ps. The model's tables are linear between their index points (loads of 2, 6
and 46 fF, slews of 0 to 320 ps), while the flat timing interpolates each cell's own tables, so a
small residual is expected. The largest seen, 1.02 ps, is on an output, whose load of about 2.6 fF
falls in the first segment of the model's load axis. Two picoseconds is a quarter of the hold
uncertainty, and a wrong arc shows far above it.

.. list-table:: Model in the wrapper against the flat block (views-010)
   :header-rows: 1

   * - Corner
     - Check
     - Figures
     - Worst difference
     - Port
   * - SS
     - setup
     - 1,086
     - +0.29 ps
     - ``ring_in_data[56]`` fall
   * - SS
     - hold
     - 1,086
     - -0.21 ps
     - ``ring_in_data[23]`` fall
   * - SS
     - latest output
     - 2,058
     - +1.02 ps
     - ``m_axi_wdata[83]`` fall
   * - SS
     - earliest output
     - 2,058
     - -0.51 ps
     - ``cmd_data[218]`` rise
   * - FF
     - setup
     - 1,086
     - -0.21 ps
     - ``irq_ready`` rise
   * - FF
     - hold
     - 1,086
     - +0.16 ps
     - ``irq_ready`` rise
   * - FF
     - latest output
     - 2,058
     - +0.55 ps
     - ``cmd_data[163]`` fall
   * - FF
     - earliest output
     - 2,058
     - -0.26 ps
     - ``cmd_data[13]`` fall

The worst difference of the 12,576 figures compared is 1.02 ps. Five outputs
(``m_axi_arlen[0]`` and ``[7:4]``) are constant and have no arc in either view, and ``m_axi_rlast``
and ``scan_en`` have none either, since the first is unused and the second is held at 0 in this
mode. The check fails where a port is timed in one view only.

With the bad arc of views-010-bad-arc the check failed as it should::

    ss     late      2058    +21.50  cmd_valid rise
    FAIL ss: cmd_valid rise late differs by +21.50 ps (flat 499.39, model 520.89)
    views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 21.50 ps, 8 listed, 1 failures

Resets
------

``rst_n`` and ``ring_rst_n`` are listed: the check prints them but does not judge them. The block
bounds each reset with ``set_max_delay -ignore_clock_latency`` at one period of its clock, which a
Liberty arc cannot express. The model turns the bound into an ordinary setup arc against the clock
pin, which includes the clock tree delay to the synchronizer and so is looser than the block's
bound by that delay.

.. list-table:: Reset inputs, setup for a rising edge (views-010)
   :header-rows: 1

   * - Port
     - Corner
     - Flat, port to first stage with setup
     - Model setup arc
   * - ``rst_n``
     - SS
     - 73.6 ps
     - -238.1 ps
   * - ``rst_n``
     - FF
     - 36.5 ps
     - -153.8 ps
   * - ``ring_rst_n``
     - SS
     - 45.3 ps
     - -21.5 ps

The chip should not rely on the model for the resets. It should bound its own wire to each reset
pin with ``set_max_delay -ignore_clock_latency`` at the period less the flat figure at SS (909
minus 74 ps for ``rst_n``, 10,000 minus 45 ps for ``ring_rst_n``), with ``set_false_path -hold``.

Constraints
-----------

The project's SDC sources the sign-off helper and takes each port budget from the mean clock
arrival at the port registers (``at_mean_arrival``). ``write_sdc`` resolves that into plain
``set_input_delay`` and ``set_output_delay`` lines with ``-reference_pin`` on one register's clock
pin, so the written SDC sources nothing and needs no file outside the hand-off. The budget values
(365, 455, 5,000 and 3,000 ps, 0 for hold) stay as they were. What is frozen is the choice of the
reference register, made at SS on the hand-off SPEF, and the mean itself is lost:

.. list-table:: Reference registers against the mean port register arrival (views-010)
   :header-rows: 1

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_fetch.descriptor_length[139]$_DFFE_PP_``
     - 337.6 ps, mean 337.6 ps
     - 252.2 ps, mean 254.0 ps
     - 204.5 ps, mean 207.2 ps
   * - ``ring_clk``
     - ``u_ring_crossing.payload_data[11]$_DFFE_PP_``
     - 72.3 ps, mean 72.3 ps
     - 54.1 ps, mean 54.3 ps
     - 43.8 ps, mean 44.2 ps

The frozen reference is therefore at most 2.7 ps early against the mean at FF. The reference pins
are inner pins of the flat netlist, so the hand-off SDC serves only where the block is timed flat
with ``nqe.v`` and the SPEF. With the Liberty models the pins do not exist, and the chip's SDC must
not take the block's port lines over.

In the chip, the block's ports need no budget of their own when the neighbours are timed together
with the model: the model's arcs already hold the block's part, counted from its ``clk`` pin, and
the chip's own registers and uncertainty complete each path. Where a neighbour is built alone and
needs a budget, we recommend the block's figures counted from the clock at the block's ``clk``
pin plus the mean port register arrival of the corner (table above), which is what the block's
budgets of 365 ps (west) and 455 ps (east) count from. The chip's tree must then be balanced to
that mean, as the integration notes ask.

Not checked
-----------

The GDS, ``nqe_power.v``, the SPEF and the two SDC files were not read back by a separate session
of the views check. The shift mode has no model, since the models are of the functional mode and
``scan_en`` is constant there, so scan shift across the block must be timed flat with the netlist,
the SPEF and ``nqe_shift.sdc``.
