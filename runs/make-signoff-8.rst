make-signoff-8: the bank's ECO moved its port buffers out of the pin band
==========================================================================

make-signoff-8 started at 3ce4ce1 in the project's checkout (``make
signoff``, 17:20). The top's RTL was changed to that of cf21fb1 (f4c4123 and
cf21fb1, read pointer copies in the ingress and enable copies in the
response path) before any stage of the top ran. It was stopped in the bank's
views after 87 minutes, because the bank's ECO had broken the spine outputs.

The bank's stages up to global route repeated bank-scan-ends-1 exactly at 12
threads (placement +16.9 ps, clock tree -36.8 ps, global route -13.1 ps,
TNS -106.7 ps). Then:

.. code-block:: text

   routed: SS: worst setup slack -28.9 ps, TNS -568.2 ps; worst hold slack 12.4 ps
   repaired: SS: worst setup slack -3.8 ps, TNS -3.8 ps; worst hold slack 23.3 ps
   cells new, resized or moved: 520; nets routed again: 946
   routed again: SS: worst setup slack -450.5 ps, TNS -7783.1 ps; worst hold slack 24.6 ps
   routed again: FF: worst setup slack -379.0 ps, TNS -3170.5 ps; worst hold slack 8.0 ps

The worst paths after the ECO were all spine outputs (``wbq_data[16]``
-450.5 ps, ``wbq_data[114]`` -357.5 ps, ``wbq_data[134]`` -329.2 ps). On
``wbq_data[16]`` (SS, the ECO's SPEF):

.. code-block:: text

   352.4 ^ wbq_data[16]_reg/QN (SDFHx4_ASAP7_75t_L)
   390.1 v place1563/Y (BUFx5_ASAP7_75t_SL)
   529.2 v output4825/Y (BUFx10_ASAP7_75t_SL)     78.2 fF
   901.2 v wbq_data[16] (out)                      slew 1121.4 ps, wire 371.9 ps

Comparing the routed database with the ECO's, the setup repair had sized 285
of the 595 output port buffers up (for example BUFx5 to BUFx10 and BUFx10 to
BUFx16f), and legalization had moved 280 of them by 1 to 14 um. The buffers
sit packed in the pin band, so a larger one finds room only further away.
``output4825`` went from BUFx8 at 90.8 um to BUFx10 at 104.9 um, with its pin
at 84.6 um, and its net, routed again, ended far longer than the move. The
estimate that the repair judged by does not see this.

Fix
---

``flow/eco.tcl`` (e973113) marks the driver of every output port
dont_touch for the setup repair and frees it afterwards. The slew repair
before it and the hold repair after it are unchanged. A session on this
run's routed bank found 595 drivers, one per output. make-signoff-9 resumed
from the bank's ECO with the fix.

Not run: the bank's final stage, views and sign-off, and every stage of the
top.

make-signoff-9
--------------

make-signoff-9 resumed at e973113 from the bank's ECO at 18:48 and was
stopped in the bank's views 12 minutes later, after the same kind of
failure:

.. code-block:: text

   repaired: SS: worst setup slack -7.8 ps, TNS -33.7 ps; worst hold slack 23.3 ps
   cells new, resized or moved: 513; nets routed again: 855
   routed again: SS: worst setup slack -147.1 ps, TNS -3055.8 ps; worst hold slack 22.3 ps

On ``wbq_data[65]`` the port buffer stayed, but the buffer before it,
``place1612``, had been sized from BUFx5 to BUFx6f and legalized from 94.3 to
105.0 um (the pin at 89.3 um), and the inverter before that from INVx3 to
INVx4. The held set now walks back from each output through every buffer,
inverter and delay cell to the flop that drives the chain (2,086 cells,
c812d72), and make-signoff-10 resumed from the bank's ECO
with it.
