top-route-2
===========

The top built again from synthesis against the rebuilt tracker's views
(tracker-route-3, whose pins had moved) and the lane's views of lane-route-2,
with the flow of commit 81fa4c5: slew and capacitance repair with 20% of the
limit in hand (``SLEW_MARGIN``, ``CAP_MARGIN``), on 8 threads. It reached
detailed routing and was then superseded by top-route-3, which the
constraints' change below started from synthesis again.

- Command: ``make place-lrc_scrub cts-lrc_scrub route-lrc_scrub`` with
  ``NUM_CORES=8 ROUTE_CORES=8``, 07:04 to 08:38.
- Global route: no overflow after 20 extra iterations (8.6% of the
  resources used).
- Detailed route: 1 marker left after 64 passes, a short on M6 between the
  clock leaf net ``clknet_2_2_0_u_ingress.g_entry[0].gated_clk`` and lane 2's
  obstruction, 1.1 um inside the lane's east edge (x = 129.5 um), where the
  net drops from M7 towards leaf buffers just east of the lane.

Timing at global route (estimated parasitics, ``5_1_grt`` report):

.. code-block:: text

   5_1_grt, lrc_scrub.flow.sdc, estimated parasitics
     slow: setup -68.1 ps (TNS -68.1), hold 11.4 ps (TNS 0.0)
     fast: setup 86.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |      14 |        7 |      0 |     0 |    +0.0% |  -64.814 |      -64.8 |      -64.8 |      1 | u_tracker/scan_in[1]

The one setup miss ran from the top's ``scan_in[11]`` on the south edge
(x = 135.3 um) to the tracker's ``scan_in[1]`` on its west side
(258, 128.4 um), about 250 um behind one BUFx16f:

.. code-block:: text

     1   44.9   15.3   23.9  980.2 v wire865/Y (BUFx16f_ASAP7_75t_SL)
                559.1  185.7 1165.8 v u_tracker/scan_in[1] (lrc_tracker)

The slew of 559 ps at the tracker's pin was not repaired, since the
partitions' timing views set no max_transition. With the design's limit of
320 ps added in a trial session (``set_max_transition 320
[current_design]``), 21 partition pins were over it, among them the
tracker's verdict outputs into the lanes at up to 460 ps
(``u_lane2/verdict_first_local``) and the tracker's result inputs at up to
446 ps. The cells behind those pins, the partitions' input and output
buffers, take at most 320 ps, and top-signoff-2 judged slew only at standard
cells. Commit 603ecb3 puts the design's limit into the top's three
constraint files.

The same path from this run's routed database, extracted with OpenRCX in a
separate session (functional constraints), read 76.1 ps of wire and 229 ps
of slew at the pin, +93.4 ps of slack: the global-route estimate of long
wires is pessimistic here by more than a factor of two.
