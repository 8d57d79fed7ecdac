bank-scan-ends-1: scan chains ending beside their pins, through global route
============================================================================

The top's worst path after make-signoff-6's ECO was ``scan_out[14]`` in
``func``, the end of chain 2 of bank 3. The flow's final report gave -48.0 ps
at SS. A session of our own on that run's final database and SPEF (SS only)
reads -58.4 ps and splits the path as follows:

.. code-block:: text

    387.9 ^ u_bank3/clk_core (l2s_bank)
    953.1 v u_bank3/scan_out[2] (l2s_bank)        565.2 ps inside the bank
   1413.5 v scan_out[14] (out)                    six repeaters, 460.4 ps
   1355.0   data required time (188.7 ps outside, from the top's mean clock)
    -58.4   slack (VIOLATED)

The bank's chains snake north through four strips from the south edge, so
each ended at the far edge of its strip, while all eight scan pins sit
together at x = 112.7 to 113.3 um on the south edge. In make-signoff-6's
routed bank the four chain ends lay 86 to 184 um (Manhattan) from their pins:

============ ============================== ================
Chain        last flop                      position (um)
============ ============================== ================
0            ``data.bypass_bytes[7]``       14.1, 83.7
1            ``data.bypass_replace``        62.5, 86.9
2            ``data.data_mask_replace``     89.5, 85.3
3            ``data.bypass_bytes[31]``      118.3, 84.5
============ ============================== ================

The bank had signed these ports off against 150 ps outside, the budget of a
register beside the bank, although they meet no register in the top. The
crossing to the slice's west pins takes the tester's 188.7 ps and about
460 ps of repeaters, so the bank has about 250 ps inside.

Change
------

``flow/scan_chains.tcl`` now starts each chain at the free flop nearest its
``scan_in`` pin and ends it at the one nearest its ``scan_out`` pin, and the
other flops keep their strips. The clock tree stage's restitching keeps both
ends. The bank SDC and sign-off configuration give the scan ports 665 ps
outside (250 ps inside), and a new fault plants the old 150 ps back, which
must fail the ``sdc`` check.

The trial ran in a clone of ff731e9 with the change (committed as 3ce4ce1),
from make-signoff-6's synthesis, floorplan and grid, on cores 12 to 14 (3
threads, placement 4) beside make-signoff-7.

Results
-------

The scan ports at the clock tree stage, SS, placement parasitics, against
the new 665 ps outside:

================== ===============
Port               setup slack
================== ===============
``scan_out[0:2]``  +76.0 to +77.9 ps
``scan_out[3]``    +130.1 ps
``scan_in[3:0]``   +43.2 to +53.2 ps (hold +48.9 to +58.2 ps)
================== ===============

``scan_out[2]`` now leaves ``data.input_wdata[229]_reg`` and one BUFx2, 172.6
ps after the register mean. Read the same way (placement parasitics, new SDC),
make-signoff-6's routed bank drove it through three buffers 278.4 ps after the
mean, -28.0 ps against the new budget. The whole bank:

============================== ================= =================
Bank, SS setup (WNS / TNS)     without (a0d6e3a) with (3ce4ce1)
============================== ================= =================
placement (ideal clock)        +18.5 ps          +16.9 ps
clock tree                     -22.6 / -56.1 ps  -36.8 / -328.2 ps
global route and repair        -23.3 / -206.5 ps -13.1 / -106.7 ps
FF hold at global route        -2.5 ps           0.0 ps
============================== ================= =================

The worst clock-tree path of the trial is an input, ``acc_sector[5]`` into
``hold_reg`` (24 levels), and at global route the worst are spine outputs
(``wbq_data[100]`` -13.1 ps). The change moves every flop a little, so the
two columns differ by more than the scan ends alone. The trial was not
routed, and the top was not laid out on it. make-signoff-8 runs the change
through both levels.
