slice-place-3: top placed on the final bank, and the first global route
=======================================================================

Commit 489a8de, ``make slice-place`` on four threads after bank-place-3:
synthesis 1 min, floorplan 20 s, power grid about 3 min, placement 18 min,
and a global route of the placed top for the congestion estimate, 11.5 min
(32 min in all). The die follows the bank: 575.424 x 256.500 um with a
70.2 um spine and 8.208 um channels. From ``4_place_report.txt``::

   worst setup slack -21.4 ps, TNS -53.9 ps
   worst hold slack -58.2 ps (ideal clock)
   standard cells 38739 (taps and endcaps left out)
     LVT   20532  53.0%
     RVT   14854  38.3%
     SLVT   3353  8.7%
      -21.4  18 req1_scope u_release.pending_q[3]_reg/D

Setup is within the -47 ps target. The two misses are the stamp path of
slice-place-2 (18 cells and 145 um of wire from ``req1_scope`` to the pending
counters), and the paths next to them, at +1.4 to +3 ps, are the writeback
output buffer's read select to the south pins and the ingress head select to
the far issue registers (up to 360 um).

The global route did not converge in its five rounds::

   M2             1441587        753680           52.28%             7 /  0 / 76241
   M4             1392638        756344           54.31%             7 /  1 / 37803
   M6              922139        449063           48.70%             5 /  1 / 16567
   Total          7835579       3082630           39.34%            22 / 23 / 259481
   [WARNING GRT-0115] Global routing finished with congestion.

The place script counts the nets that span each vertical cut of the spine,
against 3,317 horizontal tracks (M2 at half, M4 and M6)::

     x  287.50 um:  2717 nets, 82% of the tracks
     x  359.64 um:  2709 nets, 82% of the tracks

The plan counted about 1,580 nets at the centre cut. The difference is the
return path: every bank's 266-bit response capture and 300-bit writeback head
run to the spine centre before they are merged, so four of each cross the cut
from either side. This is design review row h. The fix is to merge along the
spine, one response bus per port and one writeback bus on each side, or to
grow the spine, and it comes before routing.

``scripts/check_floorplan.py --level l2s_slice`` passed 12 of 12 targets
(outline 2.24:1, north row R0 and south row MX, widest channel 8.21 um, pins
on their interface's edges, 8,849 top registers all scan flops but the four
reset synchronizer flops, 1,106 flops a chain over the eight top chains). On
the floorplan database it fails ``scan/flops`` with 8,843 plain flops, as it
should. The picture ``l2s_slice_place.png`` is drawn from this database by
``make pictures``.
