Out-of-Context Timing of the MAC, Release RTL
=============================================

``make mac-ooc-seeds`` timed ``dfl_mac_core`` of commit ``8e7aef7`` on
seeds 1 to 4 side by side (``flow/ooc.sh``, LFE5U-85F, speed grade 8,
CABGA756, ``--placer static``), with ``rx``, ``mem125`` and ``txc`` judged
against 167 MHz and ``core`` against 67 MHz. The commit holds the MAC
timing pass of ``7fa88a0`` (run record "Out-of-Context Timing of the MAC,
Second Pass") with one change: ``dfl_trace_cross`` takes ``COUNT_AHEAD``,
which the MAC's two event crossings set to 1, so that they keep the sums of
that pass, while the bridge's trace crossing keeps the single sum of
``4ad067e`` and the trace unit stays within its growth allowance. The MAC's
logic is therefore that of ``7fa88a0``. The run shared the machine with a
release run.

.. list-table:: Achieved frequency, MHz
   :header-rows: 1

   * - Seed
     - rx
     - mem125
     - txc
     - core
   * - 1
     - 157.38
     - 168.98
     - 266.74
     - 194.86
   * - 2
     - 163.45
     - 176.09
     - 248.02
     - 203.13
   * - 3
     - 158.35
     - 169.84
     - 262.88
     - 204.88
   * - 4
     - 158.20
     - 176.62
     - 272.26
     - 202.14

``mem125``, ``txc`` and ``core`` meet their targets on every seed, and
``rx`` misses 167 MHz on every seed, so the target stays open. The unit
takes 7,055 LUTs and 5,644 flip-flops. The worst ``rx`` paths, 6.3 to 6.4
ns, run from the receive header abort decision into the carry chain of
the drain's next block (seeds 1 and 4, 1.76 and 2.42 ns of logic), inside
the input class decision (seed 2, 2.17 ns of logic and 3.95 ns of routing),
and from the ring writer's write address into the enable of its write-data
valid flag (seed 3, 1.48 ns of logic and 4.84 ns of routing).

The ``rx`` spread of this netlist, 157.4 to 163.5 MHz, is above that of
``7fa88a0`` (146.2 to 162.6 MHz) with the same MAC logic, so the
difference comes from synthesis and placement, not from a change of logic. The fixes that
the second pass names for ``rx`` (the free space of both views in
registers, and a flag for byte position zero) were not made.

The release run of ``8e7aef7`` missed ``rgmii_rxc`` on the committed seed
(run record "Release 1.1, MAC Timing Pass Fitted"), so this RTL was taken
out of ``main`` again and is not that of release 1.1.
