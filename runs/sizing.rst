============================
Trial synthesis and sizing K
============================

We synthesized the full design (all units, 19 macros) at the slow corner
for every K from 4 to 9 with ``make sizes``, at commit cf3f3cb, to set
the number of search engines. Registers are kept, as the equivalence and
RTL checks need, and the counts include the macros.

.. list-table::
   :header-rows: 1

   * - K
     - cells
     - engines
     - per engine
     - from 105,000
   * - 4
     - 86,068
     - 41,952
     - 10,488
     - -18,932
   * - 5
     - 98,717
     - 52,595
     - 10,519
     - -6,283
   * - 6
     - 110,503
     - 62,964
     - 10,494
     - +5,503
   * - 7
     - 122,287
     - 73,192
     - 10,456
     - +17,287
   * - 8
     - 135,745
     - 84,312
     - 10,539
     - +30,745
   * - 9
     - 148,081
     - 94,878
     - 10,542
     - +43,081

K = 6 comes nearest, and the RTL now sets it. Each engine costs about
10,500 cells and its share of the LLR unit about 1,700 more, so one engine
moves the total by about 12,000 cells, against the plan's 9,000.

.. list-table:: Cells by unit at K = 6, against the plan's table at K = 8
   :header-rows: 1

   * - unit
     - cells
     - registers
     - plan (K = 8)
   * - engines (6)
     - 62,964
     - 3,666
     - 52,000 (8 x 6,500)
   * - LLR
     - 25,576
     - 2,511
     - 25,000
   * - rotation
     - 10,308
     - 618
     - 13,000
   * - list
     - 7,003
     - 932
     - 5,000
   * - input, configuration, frame control, output, factor store,
       vector buffer
     - 4,652
     - 2,443
     - 11,000
   * - total
     - 110,503
     - 10,170
     - 106,000

The engine is larger than planned because each one forms its own layer-2
metric (design review, finding 2) and keeps a feed-forward set-up of five
stages with the metrics of both neighbours. Control is smaller, because
the vector buffer's read path is mostly the macros.

Synthesis estimated the layout's timing and missed the 6.666 ns clock by
1.21 ns before wires and repair. The worst paths it named were
``u_list/s2_index_q`` to ``u_list/u0_i`` (the R12 s2 product and sum) and
the engine's ``square_q`` to ``i_first`` (the metric sums and the first
comparison of the enumeration). Placed timing decides which of these need
another stage.
