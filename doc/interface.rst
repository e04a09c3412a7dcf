Blueberry-RTU interface
=======================

These notes give what is seen at the ports and registers of ``rtu_top`` and of
the lane tile ``rtu_lane``. The arithmetic behind every result is in the
specification (``doc/plan.rst``), and the reference model in ``model/``
computes every bit of ``cand_data`` from it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 937.5 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - compute-domain reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ray_valid``, ``ray_data``, ``ray_ready``
     - in, in, out
     - 1, 272, 1
     - ``clk``
     - ray intake from the traversal unit
   * - ``shell_valid``, ``shell_data``, ``shell_ready``
     - in, in, out
     - 1, 512, 1
     - ``clk``
     - shell beats from the L1
   * - ``cand_valid``, ``cand_data``, ``cand_ready``
     - out, out, in
     - 1, 80, 1
     - ``clk``
     - candidates to the subtriangle decoder
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``pclk``
     - APB requester side
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB completer side
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - chains 0 to 3 through the lanes, 4 for the hub's ``clk`` flops, 5 for
       its ``pclk`` flops

The three streams use valid/ready. A transfer happens in a cycle of ``clk``
in which valid and ready are both high. Once valid is high, the data must stay
unchanged until the transfer. Ready may rise and fall at any time, and is low
while the logic behind the port is in reset.

Ray record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - origin x, y, z, binary32, x in 31:0
   * - 191:96
     - direction x, y, z, binary32
   * - 223:192
     - tmin, binary32
   * - 255:224
     - tmax, binary32
   * - 271:256
     - ray ID

Shell beats
~~~~~~~~~~~

A shell is two beats, beat 0 first. Vertex k occupies bits ``96k+95:96k`` of
its beat as x, y, z in binary32, x lowest.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 287:0
     - minimum-surface vertices v0, v1, v2
   * - 0
     - 313:288
     - shell ID
   * - 0
     - 314
     - last shell of the leaf
   * - 0
     - 317:315
     - ray count of the leaf minus one, read from the leaf's first shell
   * - 1
     - 287:0
     - maximum-surface vertices w0, w1, w2
   * - both
     - 511:318 of beat 0, 511:288 of beat 1
     - reserved, not read

Candidate record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - shell ID
   * - 41:26
     - ray ID
   * - 60:42
     - entry distance, F19
   * - 79:61
     - exit distance, F19

Leaves and pairing
------------------

The shells arrive in leaves. A leaf's first shell is the first shell after
reset or after a shell with the last bit set. The leaf's ray count is read from
its first shell. The k-th leaf on the shell port is paired with the next
``count`` rays on the ray port. Both streams must restart at a leaf boundary
after ``rst_n``. A source may wait for the other port only in two ways: the
L1 may hold a leaf's shells until the rays of earlier leaves are accepted, and
the traversal unit may hold a leaf's rays until all its shells are accepted,
unless the leaf is oversize.

For every pair of a ray and a shell of its leaf, the block reports a
candidate when the ray's interval against the shell is not empty (the
specification's merge rule). Candidates leave in this order:

- leaves in arrival order,
- for an oversize leaf, pass by pass,
- rays in arrival order within the leaf (or pass),
- entry distance increasing within the ray, and equal entries in shell order
  within the pass.

A leaf is oversize when it holds more shells than the lanes enabled in the
mask latched at its first shell. Pass p then holds shells ``p*M`` to
``p*M + M - 1`` of the leaf, where M is the number of enabled lanes, and the
leaf's rays are tested against each pass in turn.

A ray or shell with an infinite or NaN field, other than an infinite t bound,
gets no candidate, and is counted (``BAD_RAYS``, ``BAD_SHELLS``). A ray whose
direction rounds to zero is a bad ray too. An infinite ``tmax`` means an
unbounded ray.

Throughput and latency
----------------------

With leaves of ``NUM_LANES`` shells and 8 rays, ``cand_ready`` high and at
most five hits a ray, the block completes ``NUM_LANES`` ray-shell tests every
five cycles, so 200 tests per lane per 1000 cycles. Rays with more than five
hits stall the block for up to one cycle per extra hit. An isolated ray with
more than five hits stalls the block too, for one cycle per extra hit. With
rays offered back to back and each leaf's shells offered with its first ray, a
ray's first candidate leaves within 64 cycles of the ray's acceptance.

APB registers
-------------

APB is version 3 with ``apb_pready`` and ``apb_pslverr``. Addresses are byte
addresses of 32-bit registers, and bits 1:0 of ``apb_paddr`` are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - ``32'h5254_01NN``
     - bits 7:0 hold ``NUM_LANES``, bits 15:8 the version 1
   * - 0x004
     - ``LANE_MASK``
     - RW
     - all lanes
     - bit i enables lane i; bits at ``NUM_LANES`` and above read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 1 during reset
     - bit 0 is 1 while the compute domain is in reset, bits 31:1 read 0
   * - 0x010
     - ``RAYS``
     - RO
     - 0
     - rays accepted
   * - 0x014
     - ``SHELLS``
     - RO
     - 0
     - shells accepted (beat 1 transfers)
   * - 0x018
     - ``CANDS``
     - RO
     - 0
     - candidates sent
   * - 0x01C
     - ``STALLS``
     - RO
     - 0
     - cycles with the stall register set
   * - 0x020
     - ``OVERSIZE``
     - RO
     - 0
     - oversize leaves
   * - 0x024
     - ``BAD_RAYS``
     - RO
     - 0
     - rays with a non-finite field or a zero direction
   * - 0x028
     - ``BAD_SHELLS``
     - RO
     - 0
     - shells with a non-finite vertex coordinate

``ID`` and ``STATUS`` live in the ``pclk`` domain. Accesses to them and the
errors below complete without a wait state. The others live in the ``clk``
domain, and an access to them waits (``apb_pready`` low) for the handshake,
three or four wait states at the rated clocks. An access whose setup cycle is
the first pclk cycle after presetn rises takes one wait state more. ``pclk``
may stop between accesses or stay off from power-up, and the compute domain
does not need it.
Counters are 32 bits and wrap. The ``clk``-domain registers reset with
``rst_n`` only.

Errors (``apb_pslverr`` high in the completing cycle, read data 0):

- an address that is not in the table,
- a write to a read-only register,
- a ``LANE_MASK`` write that enables no lane of ``NUM_LANES``, which leaves
  the mask unchanged,
- an access to a ``clk``-domain register while ``STATUS`` bit 0 is 1, which
  completes at once without reaching that domain.

A mask write reaches the ``clk`` domain a few ``pclk`` cycles before the
access completes. Every leaf whose first beat is accepted after the access
completes uses the new mask, and a leaf that has already started keeps the
mask it latched. Whether a leaf whose first beat is accepted during the
access uses the old or the new mask is not defined.

Counter reads return a value taken at one ``clk`` edge between the start and
the completion of the access. An event is counted one ``clk`` cycle after
it occurs. ``OVERSIZE`` counts a leaf in the cycle after beat 1 of its M-th
shell is accepted, if that shell is not its last. ``BAD_RAYS`` counts a ray
when ray setup chooses its axes, and ``BAD_SHELLS`` a shell when its beat 1
leaves the load bus. A stall delays all three.

Resets
~~~~~~

- ``rst_n`` alone: the compute domain returns to its reset state, the mask to
  all lanes and the counters to zero. Rays, shells and candidates in flight
  are dropped. An APB access in flight to a ``clk``-domain register completes
  with ``apb_pslverr``, unless ``rst_n`` falls in its last two ``pclk``
  cycles, when it may complete without an error and the reset then undoes its
  write. After ``rst_n`` the mask is all lanes, whatever access was in flight.
  ``ray_ready``, ``shell_ready`` and ``cand_valid`` are low from the first
  ``clk`` edge of the reset until it has been released. ``STATUS`` bit 0 falls
  at the third ``pclk`` edge after ``rst_n`` rises.
- ``presetn`` alone: the APB slave returns to idle. The mask and counters are
  kept. A mask write in flight when ``presetn`` falls either takes effect
  whole or not at all.

Lane tile ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from a register in the hub
   * - ``stall``
     - in
     - 1
     - freeze every register this cycle
   * - ``bcast_valid``
     - in
     - 1
     - a new ray this cycle
   * - ``bcast_swap``
     - in
     - 1
     - with ``bcast_valid``: move the shadow buffer to the active buffer first
   * - ``bcast_ray_ok``
     - in
     - 1
     - the ray is good
   * - ``bcast_origin``
     - in
     - 96
     - origin x, y, z, binary32
   * - ``bcast_axes``
     - in
     - 6
     - kx in 1:0, ky in 3:2, kz in 5:4
   * - ``bcast_shear``
     - in
     - 57
     - Sx in 18:0, Sy in 37:19, Sz in 56:38, F19
   * - ``bcast_tmin``, ``bcast_tmax``
     - in
     - 19, 19
     - t range, F19
   * - ``load_valid``
     - in
     - 1
     - a shell beat on the load bus
   * - ``load_beat``
     - in
     - 1
     - which beat
   * - ``load_sel``
     - in
     - 1
     - the beat is for this lane
   * - ``load_data``
     - in
     - 288
     - the beat's vertex bits
   * - ``hit_valid``
     - out
     - 1
     - the ray's interval is not empty
   * - ``hit_entry``, ``hit_exit``
     - out
     - 19, 19
     - the interval, F19
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

Lane behaviour:

- A selected beat writes its half of the shadow buffer. Beat 1 marks the
  shadow shell valid. The loader writes a pass only after the swap of the
  previous one.
- ``bcast_valid`` with ``bcast_swap`` first copies the shadow buffer and its
  valid bit into the active buffer and clears the shadow valid bit.
- ``hit_valid``, ``hit_entry`` and ``hit_exit`` for a ray appear for one
  cycle exactly ``LANE_LATENCY`` cycles without stall after its
  ``bcast_valid``. Rays are at least five cycles apart.
- A lane whose active buffer holds no valid shell, or whose shell is bad,
  reports no hit.
- In a cycle with ``stall`` high, no register of the lane changes.
