slice-copies-1: pointer and enable copies in the top, function checks
=====================================================================

The two top RTL changes of f4c4123 (nine copies of each ingress's read
pointer) and cf21fb1 (kept copies of the response capture's valid and port
bits for the merge enables) were checked in a clone on cores 12 to 14
before the top's synthesis in make-signoff-10 read them.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): rtl/l2s_core_regs.sv:166: u_registers.u_core.g_counter[0].u_gate.enable stuck at 1

That is ``signoff run signoff/l2s_slice.toml --only lock,design,bench,coverage,mutants``
on cf21fb1's RTL. ``make bench`` passed 12 of 12 runs with every FIGURE line
as before. With copy 3 of the pointer held still, every run failed on
``a_pointer_copy`` (29 ns). With bank 5's port copy held at 0, ten runs
failed on ``a_due_copy``. A first form of the response change with keep on
the copies alone was merged back by synthesis (no ``valid_copy`` flop in the
netlist); keep on originals and copies left 8 of each, and 18 pointer flops
in each ingress. The timing effect is in runs/make-signoff-10.
