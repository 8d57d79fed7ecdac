slice-signoff-2: the top's second whole run, and its heavy checks one at a time
===============================================================================

``signoff run signoff/l2s_slice.toml -j 10 --record --out build/signoff/slice_full2``
at commit 7f22376, on the routed top of slice-route-2 with the bank of
bank-route-2, on cores 0 to 9. The run gave no verdict. Its main process grew
from 11 GB at 18 minutes to 31 GB at 37 minutes, and the kernel stopped it
at 38 minutes::

   Out of memory: Killed process 9100 (python3) total-vm:52407808kB, anon-rss:43493924kB

Three small jobs beside it (an ECO trial, a target script and a synthesis, all
under 8 GB and marked to be stopped first) were stopped before it. The checks
that had finished all passed: lock, size, design, structure, bench, coverage,
equiv, crossings, placement, gatesim (24 of 24), rtl, power, grid, mutants and
macros. DRC had written its 302 windows and finished 45 of them.

To find which check needs the memory, the heavy ones were then run alone with
``--only``, with the main process's resident size read every 30 seconds:

=================== ============ ======================== ==========================================
Check               Run time     Largest main process     Result
=================== ============ ======================== ==========================================
routing             1,666 s      2.1 GB                   FAIL: 3,030 router markers, 267 shorts, 0 opens
ir                  1,588 s      2.5 GB                   FAIL: VDD 3.70%, VSS 3.72% (at most 2.5)
drc (10 windows)    stopped      3.8 GB                   V5.M6.AUX.2 3,844, V7.M8.AUX.2 3,094, ...
slack, electrical   1,675 s      0.7 GB                   as slice-signoff-1 (setup -214.5 ps)
clocks              over 1 hour  0.7 GB                   stopped unfinished
=================== ============ ======================== ==========================================

None of these needs more than 4 GB in the main process, so the growth of the
whole run is not one of theirs. The lvs check, which none of these groups
held, turned out to be the one (slice-signoff-3).

The routing check passes opens and the layer limits and fails the router's
own rules on the unfinished route::

   fail rules/Lef58EolKeepOut/M2: 1347 in .../routing/violations.txt: _00056_ and _18123_ at 215.298 116.748 um, ...
   fail shorts: 267 shorts: _08637_ to net22965 on M2 at 25.029 128.943 um, ...
   pass opens: 0 of 52808 signal nets open

The ir check finds the worst drop over the banks. The signed bank alone drops
1.85% (bank-signoff-4), so most of the top's 3.7% is the old bank grid that
the current bank flow replaced (0.43% alone in bank-route-4)::

   fail drop/VDD: 3.7007 % (at most 2.5), 25.9 mV at u_bank2 (359.64, 208.527)
   fail drop/VSS: 3.7176 % (at most 2.5), 26 mV at u_bank1 (215.352, 208.143)

In the ten DRC windows that finished, most markers are vias narrower than
the wide supply straps they land on (``V5 must exactly be the same width as
M6``, and the same for V7 on M8). Those come from the power grid's via
arrays. Whether a stock block has the same classes is for the whole run's drc
check to say.
