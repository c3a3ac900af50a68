Run 014: where the clock insertion goes, and a shorter trunk
=============================================================

``clk`` reaches 25,103 register clock pins and, through one clock gate each, the 31 macro clock
pins. A buffer at the pin on the south edge drives repeaters at most 40 um apart up to a trunk
buffer at the die centre, and the tree builder grows the register tree from that buffer's net.
On the routed layout of run 010 the insertion at SS is 364.5 to 403.4 ps on the hand-off
extraction, over 40% of the 909 ps period. We split it by level on the same layout, worked out what
it costs in on-chip variation, and tried three cheap changes at the tree stage.

Where the insertion goes
------------------------

The figures below are from run 010's ``13_finish`` database with the flow's own extraction
(``13_finish.spef``), which reads about 9 ps later than the hand-off extraction. Each stage is a
cell and the wire into it, the mean over all register clock pins at the rising edge, late and
derated. The spread is the late arrival less the early one that the stage adds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Fanout
     - Delay (ps)
     - Of which wire (ps)
     - Late-early spread (ps)
   * - Port driver and wire
     - ``BUFx2`` (SDC driving cell)
     - 1
     - 7.8
     - not split
     - 2.5
   * - Trunk, pin buffer
     - ``BUFx16f``
     - 1
     - 23.9
     - 0.0
     - 3.4
   * - Trunk, three repeaters
     - ``BUFx16f``
     - 1
     - 77.7
     - 9.0
     - 9.7
   * - Trunk buffer at the centre
     - ``BUFx16f``
     - 1
     - 23.7
     - 2.0
     - 2.9
   * - Tree level 1 (root)
     - ``BUFx16f``
     - 2
     - 26.8
     - 1.9
     - 3.2
   * - Tree level 2
     - ``BUFx16f``
     - 2
     - 37.5
     - 7.0
     - 4.7
   * - Tree level 3
     - ``BUFx16f``, ``BUFx4`` (a third of the pins)
     - 1.7
     - 36.7
     - 4.6
     - 4.4
   * - Tree level 4
     - ``BUFx16f``, ``BUFx12``
     - 5.4
     - 40.7
     - 4.0
     - 5.4
   * - Tree level 5
     - ``BUFx16f``
     - 19.7
     - 55.7
     - 7.8
     - 9.7
   * - Tree level 6 (leaves)
     - ``BUFx16f``, ``BUFx12``, ``BUFx8``
     - 45.6
     - 53.7
     - 9.5
     - 10.5
   * - Leaf wire
     -
     -
     - 1.9
     - 1.9
     - 0.5
   * - Total
     -
     -
     - 386.0
     - 47.7
     - 57.0

The trunk is a third of the insertion (133 ps before the tree's root), the four upper tree levels
another third, and the two lowest levels, which drive 20 leaf buffers and 46 flops each with edges
near the 60 ps aim, the rest. Wire is only 12% of it: the stages are cell delays, and the five
trunk buffers each drive 35 um of wire for 2 to 4 ps. The ``BUFx4`` cells at level 3 drive a
single buffer near the centre and delay the short central branches to match the far ones.

The macro clock pins pass the same trunk and five tree levels, then their clock gate
(``ICGx8DC``, 43.9 ps on average, 36.0 to 52.6 ps) and 4.8 ps of wire to the pin.

.. list-table::
   :header-rows: 1

   * - Pins, SS, run 010 layout
     - Late min / median / max (ps)
     - Without derates (ps)
     - Early (ps)
   * - 25,103 register clock pins
     - 373.7 / 385.6 / 413.6
     - 355.9 / 367.3 / 393.9
     - 320.4 / 328.7 / 355.9
   * - 31 macro clock pins
     - 367.8 / 377.9 / 386.5
     - 350.2 / 359.9 / 368.1
     - 316.1 / 323.1 / 329.4

What it costs
-------------

The SDC derates every clock cell and net by 5% each way, so a setup path sees its launch clock 5%
late and its capture clock 5% early. Both the flow and sign-off apply clock reconvergence
pessimism removal: their reports carry a ``clock reconvergence pessimism`` line, and on run 011's
worst sign-off path it gives back 46.0 ps. The credit covers the part of the tree that launch and
capture share, so what the derates still cost a path is close to 10% of the unshared clock path
(5% of each branch below the point where they part).

On run 010's layout we timed the 25 worst setup paths at SS once with the derates and once with
the clock derates at 1. Before the credit the derates cost each of them 35.5 to 36.8 ps. After it
they cost 5.0 ps where the two registers share the tree down to level 5
(``u_post.release_last[4]`` to ``u_post.release_last[0]``, slack +69.0 ps), 10 ps where they share
it down to level 4 and 21 ps where they part below the root (``u_post.park_nonempty[44]`` to
``u_post.release_cq[0]``, the worst path at +66.4 ps). Input ports get no credit: the input delay
counts from the reference register's late arrival and the capturing register shares nothing with
it in the timer, so ``cmd_ready`` into ``u_tags.cmd_data[286]`` pays the whole 35.5 ps (sign-off
also reads 0 ps of credit there). With the timer's own early and late edges, present without any
derate, that path sees the clock 60 ps apart. Hold at FF shows the same pattern: 22 ps before the
credit, 0.1 to 6 ps after it between registers, and the full 22 ps on the ``db_data`` inputs.

So less insertion pays back about 10% of the cut on the paths that do not share it. A shorter
trunk, which every register shares, gives nothing to paths between registers but 10% of the cut
to every input port, at setup and at hold alike. A shallower tree below the root gives 10% of the
cut to paths that part above it. Try 1 below takes about 50 ps off the insertion without derates,
which is worth about 5 ps to the input paths at SS and 2.5 ps of hold at FF.

Tries at the tree stage
-----------------------

Each try ran the tree stage from run 010's ``8_place`` database, with a copy of the tree script in
a build folder of its own, and was judged there on placement parasitics. The baseline was run the
same way and reproduced run 010's tree stage exactly (same paths report).

1. Trunk of two buffers. The repeaters cost 25 ps each for 2 to 4 ps of wire, so we kept the
   buffer at the pin and put the trunk buffer half way to the centre (145.7, 52.9 um), with no
   repeater. The builder takes its net and puts its root at (181.5, 99.9 um), near the sinks'
   centre. It built one level fewer and 596 buffers in place of 601.
2. Clock inverters. An inverter stage costs about half a buffer stage, so we added
   ``INVx4``, ``INVx8`` and ``INVx13`` to the buffer list. The builder used none of them and built
   the same tree (601 buffers, 258.1 to 281.9 ps from its root). Only the repair after the tree
   changed, and its setup slack moved by +9.2 ps, which shows how far repair alone moves that
   figure.
3. Trunk of one wire. The trunk buffer stays at the centre and the pin buffer drives it over
   140 um with no repeater. The wire took 67 ps and left a 203 ps edge at the trunk buffer, so this
   saved only 4 ps.

.. list-table::
   :header-rows: 1

   * - Run 014, tree stage
     - Baseline
     - Try 1
     - Try 2
     - Try 3
   * - Registers at SS, min / mean / max (ps)
     - 417.7 / 430.3 / 448.6
     - 370.4 / 377.6 / 385.1
     - 417.8 / 430.1 / 440.8
     - 415.3 / 425.9 / 438.2
   * - Macros at SS, min / mean / max (ps)
     - 416.2 / 425.2 / 436.9
     - 363.2 / 373.4 / 387.4
     - 415.9 / 424.9 / 436.7
     - 409.6 / 419.5 / 435.9
   * - Register skew at SS / FF (ps)
     - 30.8 / 31.7
     - 14.7 / 25.2
     - 23.0 / 28.7
     - 22.9 / 30.3
   * - Registers at FF, mean (ps)
     - 273.9
     - 248.2
     - 273.9
     - 290.3
   * - Buffers in the trunk / tree, tree levels
     - 5 / 601, 6
     - 2 / 596, 5
     - 5 / 601, 6
     - 2 / 596, 5
   * - Worst clock pin slew at SS / TT (ps)
     - 62.0 / 55.0
     - 62.1 / 55.1
     - 62.0 / 55.0
     - 62.1 / 55.1
   * - Setup WNS at SS after repair (margin 45.5 ps)
     - +63.2 ps
     - +59.8 ps
     - +72.4 ps
     - +53.1 ps
   * - Hold buffers added at the tree stage
     - 6,272
     - 7,018
     - 6,253
     - 7,355
   * - Hold to mend at FF before repair: ports / macro inputs / registers (ns)
     - 24.9 / 6.4 / 10.6
     - 24.3 / 13.4 / 11.6
     - not run
     - 27.4 / 13.4 / 11.7
   * - Cells, utilization
     - 118,188, 59.57%
     - 118,634, 59.68%
     - 118,650, 59.63%
     - 119,096, 59.70%

The worst clock pin slew is at a macro pin. At the register pins the worst is 59.2 ps at SS and
51.3 ps at TT in the baseline and 54.4 and 43.6 ps in try 1, under sign-off's 60 ps at TT. The slew, capacitance and fanout report at SS listed
no violator in the baseline or in try 1.

Try 1 takes 53 ps off the mean insertion at SS (63 ps off the latest register) and halves the
register skew, with eight buffers fewer. It costs hold: the builder's new tree clocks
some macros later than the registers of their own unit (the completion staging and queue context
macros now 0 to 10 ps after them at SS, where they were within 5 ps either side), and the hold to mend
at the macro inputs doubled, so the tree stage added 746 more hold buffers. Its setup slack after
repair is 3.4 ps lower, well inside the 9 ps that try 2 showed repair moving on an unchanged tree.

Not run
-------

No try was routed, extracted or given to sign-off, so the insertion, skew and slack of try 1 on a
routed layout, its ECO round and sign-off's port skew (29.1 ps against 30 ps in run 011) are
unchecked. Try 2 got no hold breakdown. We tried no change to the sink clusters, to the clock wire
layer or to the macro clock gates: wire is 12% of the insertion, and the gates already sit at
their macro pins. The shift mode was timed only by the stage's own slack report.
