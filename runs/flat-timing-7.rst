flat-timing-7
=============

Flat timing (``make flat-timing``) on top-eco-5's netlist and extraction,
the lanes of lane-signoff-6 and the tracker of tracker-signoff-5, with the
partitions' port nets stitched into the top's parasitics
(``scripts/spef_stitch.py``, new in this run).

Why the stitch: the flat analysis read each partition's SPEF at its
instances and then the top's. A net that crosses a partition's port is one
net in the flat netlist, and OpenSTA keeps one parasitic network a net, so
the part inside the partition was dropped. The tracker's clock port net
has 1.3 kOhm and 9 fF inside the tracker, between the port and its first
buffers. On tracker-route-9's netlist against top-eco-3, two of the
tracker's flip-flops read (ps, SS, clock arrival):

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - flat, top's SPEF last
     - flat, stitched
     - tracker alone plus the top's arrival at its pin (119.3)
   * - ``u_tracker/_66276_/CLK`` (delay-buffer branch)
     - 435.2
     - 443.5
     - 440.9
   * - ``u_tracker/request_address[0]$_DFF_P_/CLK`` (main tree)
     - 429.1
     - 448.4
     - 446.5

Without the stitch, 7,842 of the tracker's 9,741 flip-flops read 102 ps
after their arrival in the tracker alone and 1,899 read 114 ps after, where
the top puts the tracker's pin at 119.3 ps: the flat analysis had the
tracker about 15 ps early. Stitched, it agrees with the top's analysis on
the tracker's views to 2 to 3 ps. The stitch extended 670 of the top's nets
into the partitions; 112 partition pins (the lanes' unused candidate
coefficient inputs among them) have no net inside.

.. code-block:: text

   info  spef_stitch: 670 nets of the top extended into the partitions; 112 partition pins without a port net inside
   ok    slow func  setup               10.53
   ok    slow func  hold                29.57
   ok    slow func  skew                69.30
   ok    slow func  insertion_max      486.28  u_tracker/u_slots.g_row[46].arrival_bits[7]$_DFF_P_/CLK
   ok    fast func  hold                 4.26
   ok    fast func  skew                55.85
   ok    fast func  insertion_max      342.56  u_sequencer.g_data[3].data[12]$_DFF_P_/CLK
   ok    fast shift hold                 4.26
   info  slow func  instance top       mean  450.25  farthest flip-flop  33.28 from it (plan: 30)
   info  slow func  instance u_lane0   mean  463.98  farthest flip-flop  21.80 from it (plan: 30)
   info  slow func  instance u_lane1   mean  463.66  farthest flip-flop  21.73 from it (plan: 30)
   info  slow func  instance u_lane2   mean  462.81  farthest flip-flop  21.80 from it (plan: 30)
   info  slow func  instance u_lane3   mean  468.03  farthest flip-flop  21.74 from it (plan: 30)
   info  slow func  instance u_tracker mean  464.81  farthest flip-flop  21.47 from it (plan: 30)
   info  slow func  instance means span 17.78 (plan: within 10 of one target, 20)
   info  slow func  port registers: 394, spread 54.79 (plan: 40)
   info  fast func  instance top       mean  314.46  farthest flip-flop  28.10 from it (plan: 30)
   info  fast func  instance u_tracker mean  310.25  farthest flip-flop  20.13 from it (plan: 30)
   info  fast func  instance means span 14.32 (plan: within 10 of one target, 20)
   info  fast func  port registers: 394, spread 42.86 (plan: 40)
   FLAT TIMING PASS

Worst paths: setup at SS +10.5 ps inside the tracker
(``u_tracker/update_chunk[3]`` to a slot's abort state), hold at FF +4.3 ps
inside the tracker (a context mask register to the context memory). The
scan input path that missed by 5.3 ps in flat-timing-5 and -6 now holds:
the top's ECO repaired the scan inputs against arrivals 20 ps earlier.

Against flat-timing-6, with the clock stages of top-eco-5: the instance
means span 17.8 ps at SS and 14.3 ps at FF (25.1 and 33.2 before; the plan's
20, each mean within 10 ps of one target). Two plan shares are still over:
the top's own flip-flops reach 33.3 ps from their mean at SS (plan 30), and
the 394 port registers spread 54.8 ps at SS and 42.9 ps at FF (plan 40;
49.6 and 39.7 before). The figures of flat-timing-6 and earlier were read
without the stitch, with every partition's port nets short of their inner
part.

``make flat-timing-test`` runs the 600 ps clock that must fail and the
stitch on a partition SPEF with an unparsable line, which must fail.
