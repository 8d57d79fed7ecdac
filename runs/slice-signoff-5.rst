slice-signoff-5: the top's lvs finishes, routing down to M6 shorts over the north banks
========================================================================================

``signoff run signoff/l2s_slice.toml --only routing -j 4`` and, beside it,
``--only lvs -j 2`` in a worktree of 7e68cc8, on the route without a round
limit of slice-route-5, finished by ``flow/slice_final.tcl`` and
``scripts/stream_gds.py`` (2 minutes), with the early bank views and the bank
GDS of bank-route-7. A watch recorded the memory of the lvs run every 30 s::

   OPEN  routing      4 of 6 items passed, 711 s
           fail rules/Short/M6: 18 ... VDD and req0_wdata[71] at 279.984 219.408 um, VDD and req1_wdata[50] at 293.140 232.912 um ...
           fail shorts: 6 shorts: VSS to rsp0_rdata[60] on M6 at 278.032 235.088 um, VDD to req0_wdata[71] on V6 at 278.416 219.408 um ...
   OPEN  lvs          6 of 7 items passed, 401 s
           fail shorts: 1 shorts: VDD to VSS to req0_wdata[71] to req1_wdata[50]
   01:56:24 ended, peak 10283 MB

The lvs check finished for the first time on the top, in under 7 minutes at a
peak of 10.3 GB, where on the routes of slice-route-2 it grew past 44 GB. The
top keeps no metal of its own inside the banks on M1 to M5 since 376106e, so
the check no longer traces the banks' inner metal, as its description of the
trace led us to expect. The ``tool:`` rows for the top's lvs and whole run no
longer hold and were rewritten as open items. Opens: none. The one short
(VDD to VSS) comes from the same M6 shorts as the routing check's, which all
lie over banks 1 and 2 next to the channel between them (slice-route-5). The
final stage read setup -110.3 ps and hold -33.9 ps at FF (estimates on early
bank views). The deck, clocks, slack and the whole run were not run on this
route.
