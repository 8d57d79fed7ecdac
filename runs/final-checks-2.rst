final-checks-2: flat timing on the sign-off runs' netlists, and the targets again
=================================================================================

Flat timing now reads what the sign-off runs wrote, as the Makefile intends:
the bank's ``layout/final.v`` and ``parasitics/CORNER.spef`` of bank-signoff-4
and the top's of slice-signoff-3 (commit 433e948)::

   make flat-timing FLAT_BANK_RUN=build/signoff/l2s_bank FLAT_SLICE_RUN=build/signoff/slice_full3

Every net of both levels was annotated in all four sessions. The figures equal
those of final-checks-1, which read the flow's own netlists and SPEF, so the
sign-off extraction and the flow's agree. Hold at SS, which final-checks-1
did not list, is also short::

   Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
   func   SS      -214.5          -141389.1       -5.3           -42.6
   func   FF      108.7           0.0             -41.5          -4519.5
   shift  SS      190.7           0.0             -5.3           -42.6
   shift  FF      352.0           0.0             -41.5          -4519.5
   FLAT TIMING FAIL: 4 of 4 sessions read, 5 misses

The worst hold path at FF runs from the top's issue register into the bank's
input register (``acc_sector[41]_reg/QN -> u_bank5/input_sector[1]_reg/D``),
and at SS from a request port into the ingress (``req0_be[20]``). The ECO of
slice-eco-1 repairs hold at the top against the bank's fast view, which reads
the bank's input hold 12 ps better than flat timing does.

``make targets`` with the bench log of slice-signoff-3 gave the result of
final-checks-1 again (12 passed, 2 failed, 4 reported only): bank utilization
63.8% against 56%, and the bank's registers 47.1 ps ahead of the top's mean at
SS against 30 ps. The read latency is 9 cycles on all eight banks.

The scan shift and reset simulations were not run again. The netlists they
read (``build/verify/final/``, from bank-route-2 and slice-route-2) are the
ones that these sign-off runs read, so the results of final-checks-1 stand.
