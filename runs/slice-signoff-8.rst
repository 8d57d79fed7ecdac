slice-signoff-8: the top's whole run again, with --record
=========================================================

``signoff run signoff/l2s_slice.toml -j 14 --record`` on main at fabccbc, on
the same build as slice-signoff-7 (the final database of slice-eco-3), in 40
minutes. slice-signoff-7's record check had failed because
``runs/signoff.csv`` held no row for the top::

   SIGNOFF FAIL l2s_slice (not signed off): 26 passed; failed: record; open: slack, clocks, electrical
   FAIL  record  fail pending/*: nothing fails under the pending row l2s_slice:record: remove the row
                 note: 38 figures were written to runs/signoff.csv, not compared

Every figure equals slice-signoff-7's: setup +2.3 ps at SS, hold -0.9 ps at
FF, 5 slew pins and 4 clock pins over their limits. The 38 rows that the run
wrote for ``l2s_slice`` are committed with this record. The pending row for
the record was taken out. With it gone, the open items of this database are
hold, slew and clock slew, each in its row, so a run on it would end SIGNOFF
OPEN. Figures on SRAM paths rest on the macro's typical-only view and are
estimates.
