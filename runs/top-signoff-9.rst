top-signoff-9
=============

``signoff run signoff/lrc_scrub.toml --record -j 8`` on top-eco-7's final
database again, after lane-signoff-8 had brought the lane's report up to
the current RTL list.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 715 s
           fail drop/VDD: 2.6686 % (at most 2), 18.7 mV at u_lane2 (75.957, 34.986) [open: ...]
           fail drop/VSS: 3.6451 % (at most 2), 25.5 mV at u_lane3 (194.277, 35.37) [open: ...]
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN lrc_scrub-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed but ``ir``, whose miss stands in signoff/pending
(unchanged grid; the flat analysis passes, flat-ir-6). Setup +29.5 ps and
hold +10.0 ps, as in top-signoff-8.
