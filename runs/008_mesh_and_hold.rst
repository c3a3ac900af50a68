Run 008: supply mesh on M8 and M9, hold margin in the ECO round
==================================================================

Run 007 left sign-off open on two items: a static drop of 3.41% on VSS against 3%, and one hold
endpoint (``m_axi_rvalid`` into ``u_fetch.beat_valid``) at -0.56 ps at FF. The clock-tree
checkpoint was also 2.7 ps short of its 5% margin.

VSS drop
--------

The drop map of run 007 was worst along the whole south edge, not only at the fetch buffer's
channel. VSS pads sit at y = 50, 100, 150 and 200 um, so the cells below y = 40 um are 40 to 50 um
from their nearest VSS pad, while the VDD pads at y = 25 + 50j are never more than 32 um away. The
current had to spread there through M9 straps of 1.6 um every 50 um and M8 straps every 25 um, at
0.4 ohm a square. M8 and M9 carry no signals, so both now hold a 1.8 um strap for each net every
10 um (the deck's width limit on those layers is 2 um). The feed points now come from the bump map
itself, on every M9 strap of the pad's net under each 16 um pad, which is two straps a pad on the
new mesh. On the old mesh the script writes the same 273 points as before.

Hold
----

Sign-off read the hold path 8.5 ps worse than the flow's extraction had. Part of it was the port
budget's reference register: the SDC takes the register nearest the mean clock arrival, chosen on
the parasitics present when the SDC is read, and the flow read its SDC before the SPEF. With the
SPEF read first, the flow read the same path on run 007's layout at +1.2 ps (+7.9 ps before).
The rest comes from the two extractions. The ECO round now treats hold under 10 ps as a miss and
repairs to 10 ps.

Clock tree margin
-----------------

The worst path after the tree ran from ``u_interrupts.stage3_word`` into a coalescing bank's write
data, where hold repair had put five ``BUFx2`` cells (about 125 ps at SS). Hold repair now keeps
the 5% setup margin as well.

Results
-------

Run 008 built the layout and gave it to sign-off for ``ir`` and ``slack`` only. Run 009 rebuilt the
same layout after a change to the stage reports alone, and the two final databases are the same
file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008/009
   * - After the tree, setup WNS at SS (margin 45.5 ps)
     - +42.7 ps
     - +63.1 ps
   * - ECO round
     - nothing to repair
     - 3,190 hold buffers, 7,072 nets routed again, no router violation
   * - Flow extraction after fill, setup at SS / hold at FF
     - +38.1 / +2.9 ps
     - +81.4 / +10.2 ps
   * - Sign-off setup at SS / hold at FF
     - +52.3 / -0.56 ps
     - +94.3 / +9.3 ps
   * - Sign-off static drop, VDD / VSS
     - under 3% / 3.41%
     - 1.80% / 1.83%
   * - Cells after fill
     - 116,122
     - 118,142

Sign-off lines of run 008 (``--only ir,slack``), after which the pending rows were removed:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 944 s
           fail pending/hold/func/FF: nothing fails under the pending row nqe:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row nqe:slack:hold/shift/FF: remove the row
   FAIL  ir           2 of 3 items passed, 1382 s
           fail pending/drop/VSS: nothing fails under the pending row nqe:ir:drop/VSS: remove the row
           note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 266 points of power.sources
   figures: period_ns=0.909 setup_slack_ns=0.094288 hold_slack_ns=0.009328
