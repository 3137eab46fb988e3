tracker-final-7
===============

The final tracker on the RTL with the Q1 mend, with the base tracker's tree
settings (small gates through one BUFx12, no non-default rule): clock tree
and global route from tracker-final-6's placement (five threads), detailed
routing on five threads, finishing and the routed ECO.

The global route passed where tracker-final-6's stopped on GRT-0183:

.. code-block:: text

     slow: setup -7.3 ps (TNS -17.8), hold 32.6 ps (TNS 0.0)
     fast: setup 123.4 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
     cells 42303 (SLVT 11.9%), cell and tap area 7262.7 um2, utilization 54.8%

The worst paths run from the request ports (``req_coef``) into registers
behind the input ports' clock gate, whose clock arrives 53 ps before the
mean that the port delays count from, with two hold cells on each (115.8 ps
of HB4xp67 at SS).

Detailed routing ended clean in 38 min 12 s:

.. code-block:: text

   19228, 2990, 2240, 80, 15, 14, 14, 0 violations after each pass
   [INFO DRT-0267] cpu time = 02:56:42, elapsed time = 00:38:12, memory = 8569.33 (MB), peak = 9405.59 (MB)

On the final extraction setup was -10.3 ps at SS and hold -19.4 ps at FF.
The routed ECO swapped 58 cells one threshold step (setup +5.6 ps) and
repaired hold with 3 cells (+5.5 ps), then stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_records.g_held\[15\].payload\[15\]$_DFF_P_/SE does not have access point

The pin's flip-flop lies more than 3 um from every swapped cell, and the
ECO had not touched its net. The final tracker has no routed ECO and no
sign-off on this RTL; the RTL is to change again before its next layout.
