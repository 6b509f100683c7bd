Trial clock tree
================

The placed database of the pipelined run (commit 216e5e6, repair capped at 10% of the endpoints, WNS
-51.9 ps) went through clock tree synthesis with the project's hooks: the SRAM clock pins detached
before the tree and hung on the register tree after it, the SDC sourced again with the tree built,
then setup repair and hold repair with a 20 ps margin (``make cts``, 4 threads, 12.5 minutes).

.. code-block:: text

   [INFO CTS-0036]  inserted 44 delay buffers
   [INFO RSZ-0094] Found 2739 endpoints with setup violations.
       final | ... |  -188.152 |  -46209.2 | ... |    887 | llr_valid
   [INFO RSZ-0046] Found 14414 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14767 hold buffers.
       final | ... |  -101.718 | -10788.913 | combiner.bank5[3]$_DFF_P_/SI

What it shows:

- Setup after the tree is worst at the ``llr_valid`` output (-188 ps). That output is the FIFO's
  valid register ANDed with the raw ``rst_n``, and its 509 ps budget counts from the mean clock
  arrival, so the register's own clock latency and the gate must fit in what is left. The port paths
  have not been read in detail yet.
- 14,414 hold endpoints failed before repair, most of them scan inputs (``SI``) between neighbouring
  flops of a chain, which have no logic between them and see the tree's skew. The repair added 14,767
  hold buffers, 4% of the area, and still left -102 ps. The flow leaves ``scan_en`` free so that the
  shift paths get hold repair, which makes them count in the functional clock too.

Next: read the port paths after the tree and the skew at the chain neighbours, order the chains so that
neighbours share a clock leaf, and judge hold per mode. Routing was not started from this database.
