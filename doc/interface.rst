==================
Crieff-SD interface
==================

The block has two AXI4-Stream ports without TREADY, a clock and reset
pair on the north edge, and the scan pins on the south edge. All inputs
are sampled and all outputs are driven at the rising edge of clk in
func.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - clk
     - in
     - 1
     - north
     - core clock, 150 MHz
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset, active low
   * - s_axis_tvalid
     - in
     - 1
     - west
     - a beat is present
   * - s_axis_tdata
     - in
     - 64
     - west
     - beat data
   * - s_axis_tuser
     - in
     - 2
     - west
     - beat type: 0 vector, 1 factor word, 2 configuration write,
       3 configuration read
   * - s_axis_tlast
     - in
     - 1
     - west
     - on a vector: the frame's last (1,024th) vector; ignored on other
       beats
   * - m_axis_tvalid
     - out
     - 1
     - east
     - a beat is present
   * - m_axis_tdata
     - out
     - 144
     - east
     - 24 LLRs, or a read response
   * - m_axis_tuser
     - out
     - 1
     - east
     - 0 an LLR beat, 1 a read response
   * - m_axis_tlast
     - out
     - 1
     - east
     - the LLR beat of a frame's position 1,023
   * - scan_clk
     - in
     - 1
     - south
     - scan shift clock, 25 MHz
   * - test_mode
     - in
     - 1
     - south
     - selects scan_clk; 0 in func
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable; 0 in func
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs, low in the RTL until the chains are stitched

When m_axis_tvalid is low, m_axis_tdata, m_axis_tuser and m_axis_tlast
are 0.

Beats
=====

.. list-table:: West beats
   :header-rows: 1

   * - type
     - tdata
   * - vector (0)
     - y1 I in bits 15:0, y1 Q in 31:16, y2 I in 47:32, y2 Q in 63:48,
       each signed 16 bits; y1 is the co-polar sample
   * - factor word (1)
     - four 16-bit fields of a factor set (specification, fixed-point
       rules)
   * - configuration write (2)
     - address in bits 63:48, data in bits 47:0
   * - configuration read (3)
     - address in bits 63:48; bits 47:0 are ignored

.. list-table:: East beats
   :header-rows: 1

   * - type
     - tuser
     - tdata
   * - LLR beat
     - 0
     - LLR of label bit b in bits 6b+5:6b, b = 0 to 23, signed 6 bits
   * - read response
     - 1
     - address in bits 63:48, read data in bits 47:0, bits 143:64 zero

Label bits 23:12 are the co-polar (layer-1) symbol and bits 11:0 the
cross-polar (layer-2) symbol, each with the I axis in its upper six bits
(specification, signal model).

Register map
============

Addresses are 16 bits. A write to a read-only or unused address is
ignored, and a read of an unused address returns 0. Bits not listed read
0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - read
     - 0x0100 + K
     - 7:0 K, the number of search engines; 15:8 register map revision, 1
   * - 0x0001
     - STATUS
     - read, write 1 to clear
     - 0x000
     - 0 CADENCE, 1 TLAST_EARLY, 2 TLAST_MISSING, 3 VECTOR_DROPPED,
       4 FACTOR_COUNT, 5 QUEUE_OVERFLOW, 6 ACCESS_DROPPED (sticky flags);
       8 SYNCHRONIZED, 9 WINDOW_OPEN (live, read only)
   * - 0x0002
     - RADIUS
     - read, write
     - 0xFFFF
     - 15:0 radius on the total metric, shadowed
   * - 0x0003
     - LLR_SCALE
     - read, write
     - 0x410
     - 7:0 multiplier MUL, 11:8 shift SH, shadowed
   * - 0x0100 to 0x01FF
     - TABLE
     - read, write
     - none
     - 47:0 neighbor table entry (address - 0x100)

The reset value of LLR_SCALE is a multiplier of 16 and a shift of 4, a
gain of 1. A STATUS read returns the sticky flags as they stood at the
start of its cycle: every flag set in an earlier cycle, and none set in
its own cycle or later, by a beat or by a window event. A flag that is
set in the cycle of a clearing write stays set. The live bits read the
state in the cycle of the read.

Configuration accesses
======================

Configuration beats use spare slots inside windows and may use any cycle
outside them, at most two in any three consecutive cycles. A beat that
would be the third is dropped and sets ACCESS_DROPPED. Accepted accesses
take effect in arrival order, so a read returns the value left by every
earlier accepted write, to a register or to the table.

Every accepted read gets exactly one response, unless the response queue
overflows, which sets QUEUE_OVERFLOW. Responses leave in request order,
in output cycles without an LLR beat: a read sampled at edge t has its
response sampled at edge t + 16 at the latest.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - list read and table access in one cycle at the table port
     - the list read goes first; the access waits one cycle in the hold
       register; a held access goes before a new one
   * - table write and the frames in detection
     - a write arriving in cycle t is seen by vectors that arrived in
       cycle t - 3,077 or later, and by no earlier vector; a position
       without an accepted vector counts as arriving in its slot's cycle
   * - write to RADIUS or LLR_SCALE in a window's last spare slot
     - applies to that window's frame
   * - shadow write against a stage's working copy
     - the working copy changes only when the first vector of a frame
       reaches the stage; a write never changes the vectors of a frame
       already closed
   * - clearing write to STATUS and a new error in the same cycle
     - the new flag stays set
   * - factor store write and set fetch in one cycle
     - the write goes first; the fetch waits
   * - read response and LLR beat in one output cycle
     - the LLR beat goes; the response waits in the queue
   * - a third configuration beat in three cycles
     - dropped, ACCESS_DROPPED
