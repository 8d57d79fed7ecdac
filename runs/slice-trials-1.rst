slice-trials-1: clock leaves, channels and far loads on make-signoff-2's inputs
==============================================================================

While make-signoff-3 ran, we tried fixes for three of make-signoff-2's open
items on the top, each on that run's own inputs (its bank views and its
placement or route), on three cores beside the main run. The thread count
differs from make signoff's, so the slack figures below are not comparable to
make signoff's to the picosecond. Figures rest on the bank's views and are
estimates.

Clock leaves (a8f7d8d)
----------------------

In make-signoff-2, ``bank_rst_n[3]_reg`` hung directly on a level-2 net of the
tree (``clknet_2_3__leaf_clk_core_regs``), 165 um from its BUFx24 driver, and
``bank_rst_n[6]_reg`` sat 100 um from its leaf's BUFx24. Sizing the driver up
cannot help either. The clock stage now gives every register still over 60 ps
at SS after the leaf sizing a BUFx8 of its own beside it, and no longer sizes
up a driver that also feeds tree buffers. On make-signoff-2's placement:

=================================== ========= =========
Clock stage                         Before    After
=================================== ========= =========
leaf drivers made larger            10        8
registers given their own buffer    n/a       3
clock pins over 60 ps at SS         3         0
=================================== ========= =========

The first version, which buffered only registers on upper nets, left two
pins over 60 ps (``bank_rst_n[6]_reg`` at 109.5 ps). Hold after the stage's
repair read -39.6 ps at SS in both trials and +0.5 ps in make-signoff-2, on
scan inputs of ingress registers. We take this for the thread count, since it
did not change with the new buffers, but did not check it further.

Port nets in the channels (7bec722)
-----------------------------------

In make-signoff-2's route, 210 of the 1,088 north data port nets had less
than 50 um on M7. Their pins lie within about 30 um of a channel, and the
global route took them along the 3 um die-edge margin on M4 and down the
channel on M3 or M5.
Those nets gave the slew misses on ports (``rsp0_rdata[27]``: 98 um of M5,
``req0_wdata[38]``: 125 um of M3) and the one routing marker
(``req0_wdata[243]``, M2, at bank 1's west edge).

We first blocked M1 to M6 in the die-edge margins. The global route then
overflowed by 17,891 (17,550 on M6) over the banks, because the port nets
need the margin to step sideways from their pins to their buffers, and it
read -297.9 ps at SS. The same trial also had the fanout limit below. We then
blocked M1 to M6 in the channels and left the margins open:

=========================================== ============== ==========
Global route                                make-signoff-3 Channels
=========================================== ============== ==========
overflow                                    0              0
port nets with a guide below M7 in channel  253            0
M7 usage                                    10.37%         12.06%
wire length (um)                            1,501,140      1,498,280
SS setup after the repair (ps)              -53.2          -17.0
hold after the repair (ps)                  0.0            0.0
=========================================== ============== ==========

make-signoff-3 had the same inputs and flow but for these changes, at eight
threads. The channel trial also carried the new clock stage. Neither route was taken
to the detailed router.

Fanout at placement (e6845e0, taken out in 7bec722)
---------------------------------------------------

We limited the placement repair to 50 loads a net, for the far loads of
``place22230`` below. Placement then had no net over 50 loads, 509 more cells
and -197.7 ps against -190.1 ps. At global route, 632 pins read over the slew
limit against 44, most of them scan enable pins behind ``wire`` buffers of up
to 469.5 ps. The limit was taken out again. The strip trial above carried it
too, so the 632 cannot be laid on the fanout limit alone.

Far loads in the ECO (db4fc31)
------------------------------

``place22230`` (BUFx10) drives 111 AO32 inputs in a 17 x 27 um cluster. On
make-signoff-2's route, ``_34191_/A3`` read 120.4 ps on the placement estimate
and 415.4 ps on the extracted parasitics, and ``repair_design`` in the ECO
session left the net as it was (415.4 ps after it). The ECO now reads the slew
report after ``repair_design`` and hands the loads over the limit of every
signal net with four or more of them to BUFx4 cells, 24 loads each, at their
centre. On make-signoff-2's route this took net22230's 71 far loads in three
groups, and the estimate at ``_34191_/A3`` fell to 65.9 ps. With the limit set
to 200 ps in a trial session, the step read every name in the report without
error and took no clock net. Not run through make or the router yet.
