Run 013: per-layer R and C for the pre-route estimate
=====================================================

The estimate before routing (placement, repair, clock tree and the global-route estimate) takes
its wire values from the platform's RC file. Run 013 fits them to the routed layout of run 010
(commit caf3608, the layout of ``build/next``) and measures them against OpenRCX as the flow
bring-up list asks: 90% of nets over 20 um with estimated wire capacitance within 10% of
extraction, and every endpoint's setup slack within 5% of the period (45.45 ps). The work ran in
``build/corr`` on a copy of the run 010 ``13_finish.odb`` and ``final.def``.

What the two SPEFs hold
-----------------------

Both checks compare the ``*D_NET`` totals. In both files the total is exactly the sum of the net's
own ``*CAP`` lines, and neither holds pin capacitance (``PIN_CAP NONE``; an estimate with every
layer at zero gives zero on every net). The estimate has ground capacitors only. OpenRCX wrote
1,775,271 coupling capacitors, each of them in the ``*CAP`` section of both nets, so a net's
total holds all its coupling at full value, which is what a per-layer constant stands for.

The one exception is the coupling under the 0.1 fF threshold. OpenRCX grounds it on one of the
two nets only. Extracted again with a threshold of 0.001 fF, the summed ground capacitance fell by
3.03 pF and the summed coupling rose by 6.06 pF, so nets gained 1.5% (median) and up to 36%:

.. code-block:: text

   net                    default: ground  coupling  total   0.001 fF: ground  coupling  total
   u_doorbell._0078_               3.616     0.114   3.730             3.613     0.505   4.118
   u_post._04093_                  4.379     0.013   4.392             4.377     0.399   4.775
   u_registers._02907_             2.545    11.794  14.338             2.442    11.896  14.338

The extraction step now writes both views. ``extracted.spef`` keeps the flow's threshold and
is used for slack, and ``wire.spef`` keeps every coupling and is used for capacitance.

The earlier records read 37.5% within 10% for a fit on exact routed lengths and 56.6% for the
global-route estimate with the same constants. Both figures compare with the same extracted
totals, so the estimate does not measure another quantity. The gap comes from two things:

* The old fit minimized the error relative to the extracted value, which leans low, so the
  constants priced the routed lengths 6.5% under extraction (median). The guides are 8.6%
  longer than the routes (median), which cancels that.
* The guides are longest where the routes are crowded. The ratio of guide to routed length
  follows the ratio of extracted to length-priced capacitance with a correlation of 0.67, so
  the guides carry part of the coupling that exact lengths do not.

Coupling is 56% of a net's wire capacitance (median), and a net's capacitance per micron runs
from 0.075 fF/um (a lone wire, such as ``cmd_data[8]`` at the die edge) to 0.25 fF/um (an M5
wire between neighbours, such as ``u_registers._02907_``). No per-layer constant follows that.

Fit
---

``make rc-fit`` extracts the layout, then prices every net's guides once per layer and per via
cut, with 1 fF/um and 1 kohm/um on that layer and nothing elsewhere, and once with the
placement estimate. The fit takes least squares on the log of the ratio, so it is centred on
the median net. It writes ``tech/rc_fitted.tcl`` from the guide fit. The set_wire_rc values
come from the placement estimate's Steiner lengths, signal and clock nets apart.

.. code-block:: text

   layer   routed um   guide um  C platform  C routed  C guides  R platform   R routed   R guides
   M2          53108      79274  1.8454e-01    0.1696    0.1557  4.6231e-02 2.9720e-02 1.6970e-02
   M4         163205     166047  1.8943e-01    0.1814    0.1686  2.0308e-02 1.8026e-02 1.5373e-02
   M6         291217     360390  1.7615e-01    0.1939    0.1564  1.1862e-02 1.1875e-02 1.1722e-02
   capacitance on routed lengths: 41.6% within 10%, median error 12.3%, 90th percentile 28.9%
   capacitance on guide lengths: 61.5% within 10%, median error 7.8%, 90th percentile 20.1%
   resistance on routed lengths and vias: 100.0% within 10%, median error 0.0%, 90th percentile 0.2%
   resistance on guide lengths and vias: 60.6% within 10%, median error 7.7%, 90th percentile 23.2%
   signal wire on placement lengths (14046 nets): 1.9537e-02 kohm/um, 0.1805 fF/um, 36.5% within 10%
   clock wire on placement lengths (609 nets): 3.0119e-02 kohm/um, 0.1531 fF/um, 74.4% within 10%

The guide fit gives 3 to 10 ohm a via, against about 1 ohm on the routed vias, since the
estimator's via counts and layers differ from the routes. These are values for the estimate,
not for the metal. ``make rc-fit-check`` fits again and fails if any value moved more than 3%
from the committed file. Against the fit kept in ``build/next`` (old measure, routed lengths)
it reports 17 of 28 values beyond 3% and exits 1. Against a second fit of the same layout it
reports none.

Endpoint slack
--------------

With the old values, 72 endpoints differed by more than 45.45 ps, all with the estimate
pessimistic. The path to each was timed with both parasitics, and the difference was laid on
the nets of the path:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Cause
     - Fix
   * - ``u_tags.write_data``, long M6 nets over the tag table
     - 56
     - Guides 1.2 to 1.4 times the route, and lone wires (0.7 to 0.8 of the average capacitance
       per micron), so the estimate is 1.4 to 1.9 times the extracted capacitance
     - Fitted values on guide lengths (here). Crowding in the estimate, and fewer detours in the
       global route over the macros (layout flow)
   * - ``cmd_data`` outputs, port nets to the die edge
     - 10
     - Guides on M2 to M4 where the route climbs, so the estimated resistance is 1.7 to 2.4 times
       the extracted one
     - Fitted resistance on guide lengths (here). A layer range for port nets (layout flow)
   * - Other (``u_registers.diag_word[29]``, ``scan_out[14]``, a staging macro pin and three more)
     - 6
     - Several 50 to 70 um nets on one path, each a little high, and one guide a layer too high
     - None beyond the fit
   * - Clock nets
     - 0
     - Launch and capture clock paths differ by up to 11 ps and largely cancel
     - None needed

Attempts
--------

1. The measure and the fit on guide lengths, committed as ``tech/rc_fitted.tcl``.
2. The same fit weighted by net length, since long nets set the slack. It moved nothing and was
   dropped.
3. The router's forecast mode, which reads the extraction rules with the fitted values and a
   factor for lone and crowded wires (0.8 and 1.4). It needs the router's own settings and was
   run from a session outside the make flow.

.. list-table::
   :header-rows: 1

   * - Values (layout of run 010)
     - Nets within 10%
     - Endpoints beyond 45.45 ps
     - Largest difference
     - WNS estimated / extracted
   * - Platform values
     - 49.2%
     - 743
     - -133.4 ps
     - -16.3 / 75.5 ps
   * - Old fit on routed lengths
     - 58.6% (56.6% on the old measure)
     - 72
     - -100.2 ps
     - 6.9 / 75.5 ps
   * - 1: fit on guide lengths
     - 61.5%
     - 32 (26 in ``u_tags``, 4 ``cmd_data``)
     - -76.4 ps
     - 25.1 / 75.5 ps
   * - 2: weighted by length
     - 61.7%
     - 35
     - -79.8 ps
     - not kept
   * - 3: forecast with crowding 0.8 and 1.4
     - 50.3%
     - 4 (all ``u_registers``)
     - -56.7 ps
     - not kept

Both targets are still missed. The best capacitance figure is 61.5% (attempt 1). Per-layer values
can't follow a net's coupling, which is half its capacitance and varies threefold with its
neighbours, and even exact routed lengths reach only 41.6%. The best slack figure is 4 endpoints
(attempt 3), at the cost of the capacitance figure.

Not run
-------

No layout was built with the fitted values, since the flow does not source
``tech/rc_fitted.tcl`` yet, so their effect on placement, repair and the clock tree is
unmeasured. Attempt 3 was timed with the router in a separate session, not with
``make correlation``, and its crowding factors were tried at a few settings only. The fit and the
checks ran on the layout of run 010 only, and no sign-off check was run.
