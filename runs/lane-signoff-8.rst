lane-signoff-8
==============

``signoff run signoff/lrc_lane.toml --record -j 6`` on lane-signoff-7's
build, unchanged: the lane's RTL and layout are the same, but the lane's run
reads the whole RTL list, and the tracker's record queue had changed
rtl/lrc_pkg.sv and the tracker's files since lane-signoff-7, so the top's
``levels`` group found the lane's report out of date (top-signoff-8).

.. code-block:: text

   SIGNOFF PASS lrc_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final revision's lane report (lane-signoff-7) was not run again.
