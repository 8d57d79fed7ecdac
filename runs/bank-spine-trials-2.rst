bank-spine-trials-2: spine flops clocked early, through global route
====================================================================

The bank's outputs that cross the spine missed the Specification's 150 ps
inside by 28.3 ps at SS in make-signoff-5, after two attempts (pin copies with
SDFHx4 flops in e67920c, and flops and port buffers placed by their pins in
60e8baf). This third attempt looked at the clock side of those paths.

On the clock tree of bank-spine-trials-1 the worst spine paths started at
flops that the tree builder clocked late. The output delay counts from the
register nearest the mean clock arrival (312 ps at SS there), and
``ev_split_reg`` was clocked at 357.6 ps:

.. code-block:: text

   357.64 ^ ev_split_reg/CLK (SDFHx4_ASAP7_75t_L)
   417.15 v ev_split_reg/QN (SDFHx4_ASAP7_75t_L)
   430.47 ^ _29304_/Y (INVx3_ASAP7_75t_SL)
   448.08 ^ place1958/Y (BUFx12f_ASAP7_75t_SL)
   471.45 ^ output4459/Y (BUFx16f_ASAP7_75t_SL)
   487.62 ^ ev_split (out)
   -24.92   slack (VIOLATED)

Of the 325 spine flops, 25 sit on the ungated tree (the holds, the queue
count, the epoch reports and the error acknowledge), and the writeback
entry's 300 are the only loads of one clock gate (``queue.out_gate``). That
gate's enable had 126 ps of slack.

Changes tried
-------------

Both forms ran on cores 12 to 14 (3 threads, placement 4) in a clone of d60e401, beside
make-signoff-6.

* Form a (``flow/cts.tcl`` only): the 25 ungated flops are taken off the
  clock before the tree is built and hung on a branch of their own (a BUFx12
  trunk and two BUFx8 leaves), tapped where the flops lead the register mean
  by 30 ps. The clock gate's input is tapped again earlier by the distance of
  its registers' mean from the same aim. The form started from
  bank-spine-trials-1's placement.
* Form b: form a, and the spine port buffers are made BUFx16f at placement,
  before they are set down by their pins, instead of BUFx2 sized later by
  the repairs. Placement ran again.

Results
-------

============================== ================= ================= =================
Bank, SS setup                 bank-spine-       form a            form b
                               trials-1
============================== ================= ================= =================
placement (ideal clock)        +18.5 ps          (same placement)  +18.8 ps
clock tree                     -19.9 / -159.5 ps -22.6 / -56.1 ps  -7.3 / -31.9 ps
worst spine output, clock tree -19.9 ps          -5.6 ps           above -2.1 ps
global route and repair        -26.4 / -521.7 ps -23.3 / -206.5 ps -45.9 / -165.2 ps
FF hold at global route        -0.9 ps           -2.5 ps           -2.3 ps
============================== ================= ================= =================

The figures are worst slack and TNS. The ungated flops came out 29.8 ps
ahead of the register mean (288.2 to 296.7 ps against 321.5 ps). The gate's
input moved from 187.0 to 172.4 ps, and its registers only from 314.3 to
302.9 ps, because the taps near the aim lie 25 to 50 um from the gate. The
worst clock-tree paths of both forms are inputs (``wbq_grant`` into the
``wbq_count`` pin copy, ``acc_sector`` into ``wr_hold``), which also lead the
list of bank-spine-trials-1 at that stage.

At the clock tree form b meets every spine output. At global route it does
not: the worst paths are a few ``wbq_data`` outputs whose flop drives a
repair buffer placed a few microns off, for example

.. code-block:: text

   wbq_data[17]   pin 84.72 0.00  buffer output4823 BUFx16f at 88.83 1.08
      driver place1564 BUFx6f at 96.01 4.59
   390.52 v wbq_data[17]_reg/QN   (17.9 fF)
   439.85 ^ _29893_/Y (INVx4)     (12.5 fF)
   477.28 ^ place1564/Y (BUFx6f)
   506.72 ^ output4823/Y (BUFx16f)
   517.52 ^ wbq_data[17] (out)     -32.6 ps on the global route

Diagnosis
---------

The clock tree was part of the gap: early clocks remove it for the 25
ungated outputs and for part of the entry. Form b's port buffers did not
help. At global route its worst paths are a few ``wbq_data`` outputs whose
flop drives a repair buffer placed a few microns off the short chain, in the
band where about 300 outputs share 30 um of the south edge.

make-signoff-6, which ran beside these trials without either change, ran the
bank's sign-off with 15 of 595 outputs missing and the ungated flops worst:

.. code-block:: text

   -12.2 ps  epoch_idle[13]     -8.0 ps  ev_walk
    -8.5 ps  wbq_data[164]      -7.9 ps  ev_split
                                 -6.2 ps  epoch_idle[11]

Form a moves exactly those flops. On the clock tree it took the ungated ones
from up to 45 ps late to 30 ps early and the entry 11 ps earlier, so the
clock side covers the routed gap. Form a is therefore the next change of the
bank's flow (``flow/cts.tcl``). It has run only through global route, where
its figure (-23.3 ps) is a few ps better than that of the same placement
without it (-26.4 ps), and it still has to be routed and signed off. Form b
is not kept.
