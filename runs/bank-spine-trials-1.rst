bank-spine-trials-1: spine port placement and scan_en repair, through global route
==================================================================================

make-signoff-5 gave the bank its first sign-off against the Specification's
port budgets (commit e67920c), and it failed on three items:

.. code-block:: text

   FAIL  slack   output_setup/func/SS: -0.028307 ns, wbq_data[43]_reg/QN to wbq_data[43];
                 51 of 595 endpoints miss, by 0.4613 ns in all
                 hold/shift/SS: -0.052211 ns, scan_en to walker.closed_now[13]_reg/SE;
                 12 of 16981 endpoints miss
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The routed worst path left the flop's clock pin 184 ps before the port
(budget 150 ps plus 5 ps by which this flop is clocked before the mean). Its
parts at SS were the SDFHx4 (64.5 ps), an INVx8 driving 22 fF of wire
(11.3 ps), a repair buffer (49.7 ps), the port buffer (25.2 ps) and 33.3 ps
of wire into the pin's 45 fF. Across the 325 spine outputs the flops lay a
median 17 um from their pins (90 um at most) and the port buffers 11 um. The
wbq_* pins take about 30 um of the south edge, and each port needs a flop, an
inverter and a port buffer of about 3.4 um of row between them.

The scan_en faults came from our own change in e67920c. func now holds
scan_en low, and buffer_ports, like repair_design, leaves a port at a
constant alone. Hold repair had the same blind spot, so no step saw the
scan_en paths, which are timed only in shift.

Changes
-------

The flow of commit 60e8baf lifts func's case analysis on scan_en around
buffer_ports, repair_design and every hold repair of both levels
(``with_scan_en_free``). It also holds each spine flop in pin order in a band
of 40 rows above 16 rows kept for the port buffers, and puts the port buffers
in pin order in those rows.

Trials
------

We ran the bank's placement and clock tree at 3 threads on cores 12 to 14,
beside make-signoff-5's top flow, from make-signoff-5's floorplan and power
grid. The baseline is make-signoff-5's own bank at 12 threads.

============================== ================= ================= =================
Bank, SS setup                 make-signoff-5    flops in the      flops above rows
                                                 bottom rows       kept for buffers
============================== ================= ================= =================
placement (ideal clock)        +14.5 ps          +17.1 ps          +18.5 ps
clock tree                     -24.2 / -297.3 ps -22.6 / -362.0 ps -19.9 / -159.5 ps
global route and repair        -31.6 / -957.5 ps not run           -26.4 / -521.7 ps
port buffers to pin, median    11.1 um routed    9.4 um            5.1 um
flops to pin, median           17.1 um           7.1 um            11.4 um
============================== ================= ================= =================

The figures are worst slack and TNS. At the global route the third form's
hold at FF reads -0.9 ps after the stage's repair, and its worst paths are then ``ev_split``, ``ev_walk`` and
``epoch_idle``, whose flops hang on the ungated tree about 30 ps after the
register mean.

The second form put the flops nearest the pins, and legalization pushed the
port buffers behind them. The third kept the buffers within 5 um of the pins
and gained 4.3 ps on the worst path and 138 ps of TNS at the clock tree. Its
worst path there still reads 185 ps from clock to pin: the SDFHx4 (63.2 ps),
the inverter (28.6 ps), a repair buffer (38.7 ps), the port buffer (25.9 ps)
and 28.7 ps of wire. A new path also appears, wbq_grant into the
``wbq_count`` pin copy (-19.9 ps), which spends 131 ps in a hold buffer on
the port that the 0 ps minimum input delay asks for.

On the third form's clock tree, with scan_en free as in shift, scan_en hold
reads +21.2 ps at SS and +4.3 ps at FF, and scan_en has its port buffer
(348 input buffers against 347).

The third form also ran through global route, on the committed 60e8baf.
Neither form has been routed or signed off. The spine outputs still miss by
about 20 ps at the clock tree, so the remaining gap is in the chain itself
and not only in the distances. Two further forms are open: pins of the spine
group spread along the whole edge instead of 30 um of it, which changes the
top's routing, and flops that store the inverted value, so that QN drives the
port buffer without the inverter.
