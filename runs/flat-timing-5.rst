flat-timing-5
=============

Flat timing across the hierarchy (``make flat-timing``) on the base top of
top-eco-3 (routed ECO, two passes, on the restitched lanes' views), four
lanes of lane-signoff-6 and the tracker of tracker-signoff-4.

.. code-block:: text

   ok    slow func  setup               12.26
   ok    slow func  hold                29.66
   ok    slow func  skew                68.14
   ok    slow func  insertion_max      480.95  u_sequencer.g_data[3].data[10]$_DFF_P_/CLK
   ok    slow func  insertion_min      412.81
   ok    fast func  skew                70.25
   ok    fast func  insertion_max      339.19  u_sequencer.g_data[3].data[10]$_DFF_P_/CLK
   FAIL  fast func  hold                -5.29
   FAIL  fast shift hold                -5.29
   FLAT TIMING FAIL

The worst hold path at FF is the scan input path of flat-timing-4 (scan_in[1]
to u_coef_table.g_entry[27].stored[2]/SI), now -5.3 ps; the next is
report_ready to the report egress's clock gate of entry 3. Skew and
insertion stay within 100 ps and 595 ps at both corners. The cause and fix
of the miss are in top-eco-3 and signoff/pending; not run.
