Hold buffer census
==================

The hold repair in the clock tree hook inserted 4,922 hold buffers and the repair at global route 270 more, so the
routed macro carries 5,192 of its 50,780 instances as hold buffers. This record counts them by path class and
measures what sets each count. It reads the second pass, flow of commit 77ea94b, with
``scripts/hold_census.tcl`` through the ORFS ``run`` target at the fast corner only. The tree step is read from
``4_cts.odb`` on placement estimates, and the routed design from ``6_final.odb`` with ``6_final.spef``. Both use
``constraints/func.sdc`` in its flow form (``scan_en`` free, as during the repair). Results and logs are in
``build/hold_census/``.

Method
------

The resizer names each hold buffer ``hold<N>``. No hook in ``flow/`` uses that prefix, every such instance in the
databases is a buffer, and the count matches the ``RSZ-0032`` lines of the repair logs exactly (4,922 in
``4_1_cts.log``, plus 270 in ``5_1_grt.log``). The script stops if the counts differ. The OpenROAD source is not on
this machine, so the prefix was checked against the logs and not against the resizer code.

Every min path through the output of each buffer is found, one per endpoint. The worst of these sets the buffer's
class, in this order:

1. port, when the path starts at an input port
2. macro, when it ends at a ``fakeram_256x64`` input
3. scan, when it ends at the ``SI`` pin of a scan flop or the ``D`` pin of a lockup latch
4. functional, reg_clk or crossing, by the launch and capture clocks
5. other

For each worst path the record holds the skew (late capture clock arrival minus late launch clock arrival, or minus
the reference arrival for a port), the hold requirement counted from the launch clock (skew, library hold time,
8 ps uncertainty and the derate on the clock paths that are not shared), and the data delay without the hold
buffers (the path delay less each run of hold buffers, from the first input to the last output). In the tables the
"rest" is the requirement less the skew and the hold time, which is the uncertainty plus the derate left after
reconvergence pessimism removal. Every hop of the eight chains in ``scan_chains.json`` is timed in the same way from
clock pin to scan input, and its leaf is the net at each element's clock pin.

Census
------

.. list-table:: Tree step, ``4_cts.odb``, FF, placement estimates (ps, medians over the buffers)
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Skew
     - Requirement
     - Hold time
     - Rest
     - Delay without buffers
     - Cause
   * - scan shift
     - 1,922
     - 1,597
     - 6.9
     - 36.3
     - 5.8
     - 22.0
     - 28.8
     - chain hops between clock leaves
   * - crossing (``reg_clk`` to ``clk``)
     - 1,946
     - 702
     - 24.5
     - 62.5
     - 6.4
     - 31.7
     - 38.5
     - ``REG_CLK_ESTIMATE_LEAD``, no shared clock path
   * - functional ``clk`` to ``clk``
     - 308
     - 495
     - 13.3
     - 40.2
     - 6.4
     - 22.5
     - 36.0
     - skew and derate on short paths
   * - ``reg_clk`` to ``reg_clk``
     - 0
     - 1
     -
     -
     -
     -
     -
     -
   * - input ports
     - 369
     - 520
     - 29.2
     - 41.8
     - 4.7
     - 8.0
     - 11.5
     - capture registers late against the mean arrival
   * - macro pins
     - 377
     - 170
     - 16.7
     - 87.9
     - 50.0
     - 20.6
     - 51.6
     - macro lead short at FF
   * - other
     - 0
     - 0
     -
     -
     -
     -
     -
     -

.. list-table:: Routed, ``6_final.odb``, FF, extracted
   :header-rows: 1

   * - Class
     - Buffers (tree step, route)
     - Endpoints
     - Skew
     - Requirement
     - Rest
     - Delay without buffers
   * - scan shift
     - 2,131 (1,993, 138)
     - 1,693
     - 7.2
     - 35.8
     - 21.6
     - 29.0
   * - crossing (``reg_clk`` to ``clk``)
     - 2,034 (1,920, 114)
     - 708
     - 9.1
     - 46.7
     - 30.9
     - 38.7
   * - functional ``clk`` to ``clk``
     - 324 (312, 12)
     - 498
     - 12.4
     - 40.2
     - 22.1
     - 35.9
   * - input ports
     - 375 (369, 6)
     - 520
     - 28.6
     - 41.3
     - 8.0
     - 11.0
   * - macro pins
     - 328 (328, 0)
     - 170
     - -17.1
     - 54.2
     - 20.5
     - 52.5

A buffer is counted once, in the class of its worst path, while the endpoints are those of every path through a
hold buffer. For 530 buffers at the tree step (549 routed) the paths reach endpoints of more than one class. The
route column splits the routed buffers by their presence in ``4_cts.odb``. Some buffers change class between the two
databases because their worst path changes, so the routed tree-step figures do not add up to the first table. Scan
shift holds 41% of the routed buffers, less than half, and the crossing class is as large.

Scan shift
~~~~~~~~~~

Each scan buffer lies on a chain hop. No hop between two flops on the same leaf is buffered. Every buffered hop
joins two different leaves::

   scan hops: 7147, 4765 between different leaves (1516 buffered, 1922 buffers), 2382 on one leaf (0 buffered, 0 buffers)
   hops between leaves with the capture leaf later: 2383 (1628 buffers), earlier or equal: 2382 (294 buffers)

The skew across a leaf change is small (quartiles of -1.8 and +1.8 ps at the tree step). Reconvergence pessimism
removal stops at the branch point, and the derate on the clock paths below it then takes 8 ps from a typical hop
(requirement median 22.7 ps against 14.4 ps on one leaf). Leaves under different clock gates share only the upper
tree. A chain hop is ``QN`` straight to ``SI`` with about 29 ps of delay, so a change of leaf alone brings it within
the 5 ps repair margin.

The chains are stitched by location after global placement, before the tree exists. The serpentine through each
strip enters the same leaf again and again, and 4,765 of the 7,150 flop hops change leaf, where 1,056 changes would
visit each leaf once.

Clock crossings
~~~~~~~~~~~~~~~

All 1,946 crossing buffers lie on paths from ``u_reg_axi`` (``reg_clk``) to ``clk``, and 1,944 of them end in
``u_cfg_active``. The hook sets
the ``reg_clk`` crossing registers 25 ps ahead of the ``clk`` mean, and at FF on the estimates they are 22.3 ps ahead,
which is the 24.5 ps median skew. ``clk`` and ``reg_clk`` enter at separate ports, so the two clock paths share
nothing and the derate applies to all of their latency (about 190 ps). That is the 31.7 ps rest, of which 8 ps is
uncertainty. Routed, the lead shrinks to 8.2 ps (``clk`` 188.6 ps, ``reg_clk`` 180.4 ps at the crossing registers)
while the buffers stay.

Tree, ports, macros and functional paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 4,176 register-to-register buffers at the tree step (macro endpoints left out), 8 sit on a worst path whose
capture clock is later than its launch clock by more than the delay without buffers (21 of 4,489 routed). Skew alone
therefore sets few buffers. They come from skew plus hold time, uncertainty and unshared derate on paths of 29 to
39 ps.

The input ports have a min delay of 0 from the register nearest the mean clock arrival (198.7 ps for ``clk`` and
177.5 ps for ``reg_clk`` on the estimates). The registers behind ``obs_*`` and ``axi_*`` lie under clock gates and are
about 29 ps later. With 11 ps from port to pin, 365 of the 369 port buffers have a skew larger than the path.

The macro leads are set on SS estimates. At FF on the same estimates they are -20.2 and -12.8 ps for banks 0 and 1
(217 and 135 buffers) and 15.6 to 27.5 ps for the others. The macro needs 50 ps of hold. Routed at FF the leads
are 12.5 to 47.0 ps, and banks 0 and 1 still hold 303 of the 328 macro buffers.

Proposals
---------

None of these was run through the flow, and ``flow/`` was not changed. The scan figures come from today's hops.
Each new hop gets the mean buffer count of today's hops of its kind (0 on one leaf, 0.123 on a change to an
earlier or equal leaf, 0.683 on a change to a later leaf at the tree step). The other figures shift each worst path's
requirement and count the buffers its shortfall over the 5 ps margin asks at the class's mean delay per buffer. That
model gives 2,036, 419, 378 and 329 for today's 1,946, 377, 369 and 308 buffers at the tree step, and its results
are scaled to today's counts.

.. list-table:: Estimated hold buffers at the tree step
   :header-rows: 1

   * - Change
     - Class
     - Today
     - Estimate
   * - re-order each chain by leaf, leaves in the order first met
     - scan shift
     - 1,922
     - 418
   * - re-order each chain by leaf, latest leaf first
     - scan shift
     - 1,922
     - 133
   * - ``REG_CLK_ESTIMATE_LEAD`` 25 to 0 ps
     - crossing
     - 1,946
     - 636
   * - ``REG_CLK_ESTIMATE_LEAD`` 25 to 15 ps
     - crossing
     - 1,946
     - 1,332
   * - macro lead 40 ps longer at FF
     - macro pins
     - 377
     - 63
   * - port registers 30 ps earlier
     - input ports
     - 369
     - 89
   * - functional capture 10 ps earlier
     - functional
     - 308
     - 87

The chain re-order keeps each chain's flops, length and clock order, so the lockup latches stay where they are. Each
leaf is visited once, nearest flop first. It must run once the leaves are known, for example in the tree hook before
the repair, because the stitch after global placement cannot see them. It cuts the leaf changes from 4,765 to 1,056.
Visiting the leaves from the latest clock arrival to the earliest leaves only 5 changes to a later leaf, at the clock
changes. The cost is scan wire, estimated as the Manhattan length between consecutive flops: 11.4 mm today, 21.4 mm
for the order first met and 34.2 mm for the latest leaf first. On the routed database the same estimate gives 2,131 scan buffers today against 466 and 175.

A lead of 0 ps moves the crossing problem to the other direction after routing. There the ``clk`` tree came out
23 ps faster than estimated, so the ``reg_clk`` registers would end later than ``clk``. The ``reg_clk`` to ``clk``
buffers fall with the lead, and the ``clk`` to ``reg_clk`` hold after extraction must be checked before the value is
chosen.

The macro lead can grow only within the SS hold at the read-capture registers, about 45 ps by the implementation
plan (section Macro clock lead). Setting
banks 0 and 1 on the same branch level as the others is the part of it that the figures support. The port and
functional rows only show the sensitivity, because neither has a single knob.

Not measured
------------

The census reads the fast corner only, while the repair had both corners loaded. A buffer inserted for an SS
violation is counted here in the class of its FF path. The lockup latch hops are timed against the rising clock
edge, so their figures include the half period (the 16 routed scan buffers from ``reg_clk`` to ``clk``). The ``clk`` to ``reg_clk`` hold with a
smaller ``REG_CLK_ESTIMATE_LEAD`` and the setup cost of the re-ordered chains in the shift mode were not measured.
The tree step's buffers were not traced to the repair's own decisions, and the estimates leave out placement,
legalization and the repair's sizing.

Outcome
-------

The latest-first re-order was built into the tree hook and run through the whole flow. Its figures are in the
scan chain re-order record.
