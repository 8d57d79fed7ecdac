protocol-models-1: the two Murphi models
========================================

``make model`` at commit 51d4f03 (rumur with four threads, C compiled with
``-O2 -mcx16``), 3 min 31 s in all:

================= ========== =========== ====== ============================
Model             States     Rules fired Time   Result
================= ========== =========== ====== ============================
release_protocol  2,771,380  12,926,243  59 s   No error found, liveness holds
bank_pipeline     8,071,818  33,044,258  141 s  No error found
================= ========== =========== ====== ============================

Each rule of the specification has a switch in the model, and turning it the
wrong way gives a counterexample. Five were found (Protocol models,
Counterexamples): a release completing inside its stamp lag, a release
completing on a stale idle report (design review row 3), a write on the
bank's pins not counted in the reservation, a walker read without the
one-ahead merge (row 2), and a walker that reads its candidate's flag a cycle
early and skips too few sectors. The last was a fault of the specification's
text. The bank RTL already decides in the cycle of the read and so is the
fixed form (``WALKER_READ`` 2, 12,608,502 states in 208 s), and the
specification now says so (design review row g). Every counterexample is a
bench case since commit 9ec0517, and all pass.

What the models leave out to stay under five minutes is listed in Protocol
models: one byte lane and one sector in the message model, and in the bank
model reads, byte enable 10, and acknowledge delays, with fills only to
sector 0 and evicts only to sector 1.
