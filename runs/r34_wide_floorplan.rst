R34: the wide-bank derivative's floorplan, five placement trials
================================================================

The derivative ``gemm_slice_wide`` lays out its own netlist (``design_wide.json``) in release 1.2's outline. Its first synthesis (``make wide-synth NUM_THREADS=8``) gave 39,112 cells, 10,868 flip-flops and 1,049 clock gates, 887 flip-flops more than release 1.2's, and the floorplan check reads 54.2% of the core at the floorplan (6,379.9 um2 of cells and 7,022.4 um2 of SRAMs). Each trial ran ``make wide-place NUM_THREADS=8`` from the floorplan on and was judged by placed timing at SS in ``func`` (ideal clocks, scan flip-flops, clock gates, OCV and uncertainty in), the placement's wire length estimate after legalization, and where the units landed.

Floorplan
---------

The floorplan stage finds the SRAMs by query, the taller kind as banks, and places them from the top of the core down:

.. code-block:: text

    floorplan: u_act_bank0.u_ram    MY at (4.260 27.744), centre x 12.620
    floorplan: u_act_bank1.u_ram    R0 at (30.980 27.744), centre x 39.340
    floorplan: u_act_bank2.u_ram    MY at (178.020 27.744), centre x 186.380
    floorplan: u_act_bank3.u_ram    R0 at (204.740 27.744), centre x 213.100
    floorplan: u_wgt_buf0.u_ram     MY at (91.140 69.744), centre x 99.500
    floorplan: u_wgt_buf1.u_ram     R0 at (117.860 69.744), centre x 126.220
    floorplan: bank channels 10.000 um, buffer channel 10.000 um, spare width 3.180 um west and 3.180 um east
    floorplan: 580 pins as in gemm_slice.def

The east pair stands at its bound, with ``u_act_bank3`` centred where release 1.2's ``u_act_bank7`` was, and the pairs keep release 1.2's x positions of banks 0, 1, 6 and 7. Each pin takes its shape and place from release 1.2's final DEF, which ``make start-def-check`` had matched to its released checksum.

Trials
------

===== ======================================= ============ ============= ============= ============================
Trial Guides during global placement          Wire length  Before repair After repair  Units
                                              (um)         (ps, ends)    worst (ps)
===== ======================================= ============ ============= ============= ============================
P1    array columns under a 10 um fetch band  not kept     not kept      +19.4         fetch registers at y 8 to 15,
                                                                                       south of the array
P2    P1, fetch band fenced, read buffers     351,677      -113.6, 21    +16.3         queues over the whole core
P3    P2, ingress and slot table in the       377,362      -72.7, 9      +17.5         queues and arbiter beside
      south-west, queues and arbiter beside                                            the weight buffers
      the weight buffers
P4    P2, ingress and slot table in the       351,469      -57.9, 2      +23.1         queues centred at (132.6,
      south-west                                                                       54.5), arbiter at (93.4, 61.9)
P5    P4, weight ingress in the south-east    364,123      -129.3, 42    +12.8         the layout kept
===== ======================================= ============ ============= ============= ============================

Every trial met setup at SS after the placement's repair, so the trials were decided by wire length and by the plan. The wire length lines are kept in ``tools/logs/r34_router_messages.txt``. Release 1.2's own placement, rebuilt in this clone, estimated 306,954 um, and placed at 57.1% against the derivative's 59.1%.

In P1 the array's bands were the only guides, and global placement put the fetch and row registers of ``u_act_gather`` below the array, among the drain's registers, 45 um from the band that the plan gives them. P2 fences them in that band while the cells are first spread, with the gather crossbar that feeds only them:

.. code-block:: text

    array guides: fetch band x 49.7 to 176.0 um, y 57.7 to 67.7 um, 2876 cells of 625.0 um2
    array guides: column 7 band x 163.6 to 176.0 um, y 19.7 to 57.7 um, 307.1 um2 of cells

Column 7's band stops at ``u_act_bank2``'s halo and is taller for it. In P1 every bank read-data net loaded 31 fF at placement (``u_act_bank3.u_ram/rd_out[3]``, five gather gates about 100 um away), against 11.6 fF a net for release 1.2's ``u_act_bank7``. From P2 on each SRAM output whose loads lie beyond 20 um gets a ``BUFx4`` in the channel beside its pin, held against the repairs (640 of them, the weight buffers' 128 included).

The plan puts the ingress, queues, slot table and arbiter in the south-west, below and beside the west pair. Below the west pair there are 1,199 um2 of rows, and these units hold 2,922 um2 of cells, 2,294 of them in the queues and the arbiter. P3 fenced the queues and arbiter beside the weight buffers, the nearest room, and the wire length rose by 7.3%. P4 keeps only the ingress and the slot table in the south-west (635 um2 in 1,199 um2) and leaves the queues and the arbiter to global placement, which puts them over the middle of the core, beside the fetch band and the weight buffers that the arbiter drives. P5 adds the weight ingress in the south-east below the east pair, beside its pins:

.. code-block:: text

    array guides: south_west holds 3706 cells of 635.4 um2 in 1199.2 um2
    array guides: south_east holds 554 cells of 118.1 um2 in 1199.2 um2
    place: 640 SRAM outputs buffered beside their pins
    place: func  SS setup WNS       0.0 ps TNS         0.0 ps, FF hold worst    -57.1 ps
    place: 7493.7 um2 of cells, 107.3 of taps and 7022.4 of SRAMs, utilization 59.1%

The weight ingress then stands 100 um from the weight buffers. Before the repair, 42 ends missed, the worst the enable of the clock gate of ``u_group_arbiter.wait_count[12:15]`` by 129.3 ps on the tile events from the weight ingress, and the repair met them with 0.2% more area. P5 costs 3.6% of wire length against P4 and keeps the weight port's input registers at its pins, where the port budget leaves about 480 ps inside the block. P5 is the layout that the derivative keeps. Its worst placed path is an accumulate path, which repair leaves with +12.8 ps of setup:

.. code-block:: text

    u_mac_array.column[5].row[2].u_mac_cell.product[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  819.78  807.02   12.76 (MET)

The bank reads kept about 330 ps of setup at placement, with the read buffers in (``u_act_bank3`` to ``u_act_gather.row[1].fetch[3]``, 328.9 ps in P1).

Not checked
-----------

P1's wire length and repair table were not kept, since its log was written over by P2. The trials were not routed, except P5. The placement of the queues and the arbiter, which the plan wants in the south-west, is global placement's; the specification's section on the derivative should give them the middle of the core.
