slice-place-1: first placement of the top, scan paths timed in func
====================================================================

The first placement of ``l2s_slice`` (RTL of the working tree before commit
3e2853c, the bank abstract of bank-place-1) left ``scan_en`` free in func, as
the bank's SDC does. From ``4_place_report.txt``::

   worst setup slack -199.2 ps, TNS -188685.6 ps
      -199.2  21 scan_en _60161_/SE
      -171.1   4 scan_in[15] u_bank3/scan_in[3]

Every functional path had positive slack (the worst, +327 ps). The
scan-enable net reaches about 9,000 pins across the 560 um die, and the scan
inputs of the far banks cross the spine, so neither fits a 943 ps cycle, and
neither needs to: in func ``scan_en`` is low. The slice SDC now holds
``scan_en`` at 0 by case analysis in func and gives the scan ports a fifth of
the period. The place stage lifts the case analysis for ``repair_design``
alone, so that the scan-enable net is still buffered for shift.
