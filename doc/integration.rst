=================================
Almandine-IOTLB Integration Notes
=================================

Almandine-IOTLB is one flat block, ``almandine_iotlb``, of which the
processor carries eight, one per root-complex group. These notes give what
the chip sees of it and what the chip must provide. Port widths and
behaviour are in the Interface Specification.


Pins by Edge
============

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - ``lk0_``, ``lk1_``, ``clk``, ``rst_n``
     - 400
     - M4 and M6
   * - north
     - ``wf_``
     - 181
     - M5 and M7
   * - east
     - ``cmd_``, ``cpl_``
     - 164
     - M4 and M6
   * - south
     - ``ring_in_``, ``ring_out_``, ``ring_clk``, ``ring_rst_n``, ``scan_``
     - 79
     - M5 and M7

The pin order is committed with the layout scripts. The block's signals and
power use every layer up to M9 (Design Specification, section Floorplan).


Clocks
======

The chip provides ``clk`` and ``ring_clk`` at the periods given in Design
Specification, section Clocking. The two are asynchronous to each other, and
the block synchronizes everything that crosses. In the ``scan_shift`` mode
both clocks come from the tester at the scan period. The ``clk`` pin is on
the west edge beside the band, and the ``ring_clk`` pin on the south edge.


Resets
======

``rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized inside the block. They may be asserted
and released in any order and may overlap. Each must stay low for at least
the minimum length in Design Specification, section Resets, with both clocks
running. After ``rst_n`` the block clears its caches before any core port is
ready, and the chip waits for the readys rather than counting cycles.


Budgets
=======

Port budgets are the share of the period that the chip's side uses, counted
from the mean clock arrival at the block.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - interface
     - edge
     - budget
     - period
   * - ``lk0_``, ``lk1_``
     - west
     - 40%
     - ``clk``
   * - ``wf_``
     - north
     - 35%
     - ``clk``
   * - ``cmd_``, ``cpl_``
     - east
     - 50%
     - ``clk``
   * - ``ring_in_``, ``ring_out_``
     - south
     - 45%
     - ``ring_clk``

Every input is driven by ``BUFx2_ASAP7_75t_R``, and every output drives
4 fF. The scan ports are not budgeted.


Requirements on the Chip
========================

- ``rst_n`` also resets the core domain of the page-table walker.
- On ``rst_n``, every requester discards the miss responses that it still
  holds, including any not yet passed to the walker, and looks those
  addresses up again once the block is ready. A miss kept across the reset
  carries an epoch from before it, and a fill with such an epoch can be
  written after a later invalidation has completed.
- Every walk completes, with its fills on ``wf_``, within 2^31 activations
  of the miss that started it. The block compares epochs modulo 2^32.
- The walker returns the ``lkN_rsp_epoch`` of the miss unchanged on
  ``wf_epoch`` with every fill of that walk.
- Every requester takes each lookup response in the cycle it is sent. The
  block holds no response, and requesters size their credits for the hit
  bound of the Block Implementation Specification, section Function.
- Neighbours keep every ``valid`` independent of ``ready`` and hold it with
  its data until the transfer.
- The ring master recovers frames that get no response, for example by a
  time-out and a retry. A frame held by the node during a ring reset is
  lost, and counter accesses while the core is in reset are answered
  RESP_ERR.
- ``scan_en`` is 0 in functional operation. During shift both resets are
  held high.


Power
=====

The block's grid ends in M9 straps, vertical, over every bank channel and
in the band. The chip feeds each rail at 16 um pads on a 50 um bump grid
placed on those straps. The block's static IR-drop limit of 2.5% per rail
is its own share, measured from the straps under the pads, and the chip's
drop above it adds to it. The block's power is to be measured from the
workload run.
