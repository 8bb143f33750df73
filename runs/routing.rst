=======================================
First routing of both revisions
=======================================

We ran ``make route`` at commit 1f7530c in a clean clone: clock tree,
global route, detailed route and the hold ECO on the routed design, for
both revisions, in about four minutes with synthesis. The router's own
timer reads the slow corner with 5% derates.

.. list-table::
   :header-rows: 1

   * - stage
     - A setup (ns)
     - A hold (ns)
     - B setup (ns)
     - B hold (ns)
   * - placement
     - +0.035
     - not run
     - -0.426
     - not run
   * - clock tree
     - +0.234
     - +0.103
     - +0.183
     - +0.103
   * - global route
     - +0.221
     - +0.147
     - +0.240
     - +0.100
   * - detailed route
     - +0.551
     - -0.625
     - +0.634
     - -0.502
   * - hold ECO
     - +0.047
     - +0.107
     - +0.017
     - +0.104

Both revisions end with no router DRC marker and no overflow. Hold into
the SRAMs' write-data pins fell to -0.6 ns once wires were extracted,
because the macros' hold arcs grow with the sharper edges; the ECO stage
repairs hold on the routed design with a margin of 0.1 ns.

The routed check (``scripts/check_route.tcl``, in CI) passes on both
revisions, with their routed slack listed in signoff/pending. It failed
once, as meant, on a router DRC report with one marker. OpenROAD reads
hold at the SRAM data pins as -0.618 ns (A) and -0.502 ns (B) on the same
DEF, against the router's +0.107 and +0.104.

We then ran the sign-off command's timing and electrical checks on
revision A's routed DEF (``--only slack,clocks,electrical,sdc,constrained,exceptions``).
Its hold in func passes at every corner, so the OpenROAD reading above
does not stand. It found::

  fail setup/func/slow_1p08V_125C: -2.1348 ns, u_vector_buffer.pair_select[1]$_DFF_P_/Q
       to u_vector_buffer.det_y[10]$_DFF_P_/D; 4 of 21273 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.004232 ns, scan_in[2] to u_factor_store.output_data[5]/SCD
  fail slew/func/slow_1p08V_125C: 34 pins over; worst remap25558/C 4.121 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 39 pins over; worst rebuffer7925/Y 450.8 fF
  fail port_buffers: 155 ports meet logic with no buffer or pad between
  PASS clocks, exceptions, constrained, sdc

The setup miss is the slew on a few long nets of the vector buffer's
read select, which the flow never repairs after extraction, and the port
check wants a buffer on every switching port. The next run adds
buffer_ports before repair and repair_design in the ECO stage; that run
has not been made yet. GDS, DRC, LVS, power and IR drop were not run.

Correction
==========

The router's figures for detailed routing and the hold ECO above were
read without wires: the router's extraction reaches its timer only
through a SPEF file, which this flow did not yet write. OpenROAD's
reading on the same DEF, and the sign-off run, had wires. The flow now
writes and reads a SPEF file at every stage (runs/signoff.rst).
