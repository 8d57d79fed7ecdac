bank-floorplan-2: macro row too wide for the smaller die
=======================================================

With the die sized for 56% at placement (commit 51d4f03), the plan's aspect
ratio of 1.44 gave a core 130.5 um wide. The floorplan stopped::

   Error: floorplan.tcl, 103 macro row does not fit: channel of 7.84 um leaves no room for a strap pair

The row holds nine macros of 8.36 um, three back-to-back gaps of 4 um, the
end halos and five pin channels, and each pin channel must keep an M5 strap
pair clear of the 2 um halos. That needs about 134 um of core width, so the
aspect ratio became 1.52 (commit a6bda6b). The bank is 136 x 90 um instead of
the plan's 124 x 86 um, at the same area, and the slice grows to about
570 um wide.
