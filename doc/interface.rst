Lucuma-SCH interface
====================

Lucuma-SCH matches 48 ingress ports to 48 egress ports once per slot and tells the
crossbar which ingress feeds each egress. This page gives everything that can be
seen at the pins of ``lucuma_sch`` and at the pins of the hardened slice
``sch_slice``, cycle by cycle. Port ``i`` (ingress) and port ``e`` (egress) are
numbered 0 to 47 and belong to slice ``i / 8`` and ``e / 8``.

Clocks, phases and frames
-------------------------

``clk`` runs at 800 MHz. A slot is four ``clk`` cycles and a frame is 2,048
slots. Each cycle has a phase from 0 to 3. When ``rst_n`` rises in cycle ``t``,
cycle ``t + 2`` is the first out of reset and is phase 0 of slot 0. The phase then
counts freely, so the phase of every later cycle is known from the release. Matching ``m`` starts at
phase 0 of slot ``m``, in cycle ``c0 = 4m``, and its configuration leaves on the
pins in cycle ``c0 + 12``, the phase 0 of slot ``m + 3``. Slot 0 of a frame is
every slot whose number is a multiple of 2,048, counting from the release.

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. It clocks only the
ring node and its half of the ring bridge.

Top-level ports
---------------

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
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, asserted low
   * - ``occ_update``
     - in
     - 48 x 7
     - ``clk``
     - bits ``7i+6 .. 7i`` for ingress ``i``: valid (bit 6) and output number (bits 5..0)
   * - ``xbar_cfg``
     - out
     - 48 x 7
     - ``clk``
     - bits ``7e+6 .. 7e`` for egress ``e``: valid (bit 6) and ingress number (bits 5..0)
   * - ``xbar_slot``
     - out
     - 1
     - ``clk``
     - high in the cycle in which ``xbar_cfg`` takes a new value
   * - ``egr_credit``
     - in
     - 48
     - ``clk``
     - bit ``e``: one cell of room returned by egress buffer ``e``
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, asserted low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 132, 132
     - ``clk`` or ``ring_clk``
     - scan chains, tied low in the RTL; see the plan for their assignment

All ``clk`` inputs are sampled on the rising edge into registers at the die edge,
and all ``clk`` outputs come straight from registers.

Occupancy updates
-----------------

A valid update on ``occ_update`` for ingress ``i`` with output number ``o``
reports one new cell queued at ingress ``i`` for egress ``o``. An ingress may
present at most one valid update in any four consecutive cycles, at any phase.
An update with ``o`` of 48 or more is dropped and sets bit 2 of ``ERROR``. An
update that comes less than four cycles after the last accepted update of the
same ingress breaks that rule, so it is dropped and sets bit 3 of ``ERROR``. An
update in a cycle in which ``clk`` logic is in reset is ignored, and the first
update after reset is always accepted.

An update in cycle ``t`` becomes visible to the nominators in cycle ``t + 3``, and
the first nomination at or after that cycle can take it. On an idle scheduler
with credit and room that is the second iteration when ``t + 3`` falls in phase 1
or 2, and the first iteration of the next matching otherwise, so the cell is
granted on ``xbar_cfg`` in this cycle:

.. list-table::
   :header-rows: 1

   * - phase of ``t``
     - grant on the pins
   * - 0
     - ``t + 16``
   * - 1
     - ``t + 15``
   * - 2
     - ``t + 10``
   * - 3
     - ``t + 9``

The specification's limit is 20 cycles.

Crossbar configuration
----------------------

``xbar_cfg`` and ``xbar_slot`` change only in phase-0 cycles and at reset.
``xbar_slot`` is high in every phase-0 cycle from slot 1 after reset on, and low
in slot 0. In the phase-0 cycle
of slot ``m + 3``, ``xbar_cfg`` carries the result of matching ``m``, so it is all
invalid in slots 0 to 2 after reset: for every egress ``e`` that was granted, valid is 1 and the
ingress number is given. ``xbar_cfg`` then holds for the rest of the slot, and
``xbar_slot`` is low in phases 1 to 3. Within one configuration no ingress number
appears twice.

A configuration on the pins is never cut short by a reset of ``clk`` alone,
because the crossbar may already be moving its cells. Let ``E`` be the edge at
which a reset of ``clk`` takes effect, the end of the first cycle in reset
(Resets). ``xbar_slot`` is 0 from ``E`` until
the release, and no new configuration starts. When the cycle that ends at ``E``
is in phase 0, 1 or 2, ``xbar_cfg`` keeps its value to the end of that slot (the
end of its phase-3 cycle) and is 0 from then until the release. When that cycle
is in phase 3, ``xbar_cfg`` is 0 from ``E`` on. For example, with ``rst_n``
falling in a phase-0 cycle that shows a new configuration, the configuration
stays on the pins for the whole slot and is charged once, as usual. At power-up
(both resets together) ``xbar_slot`` is also 0 from ``E`` on. ``xbar_cfg`` behaves
as for ``rst_n`` alone until the ``clk`` side learns of the ``ring_rst_n`` half of
the power-up, 11 to 34 ns after ``ring_rst_n`` falls, through the ring domain's
reset synchronizer and a synchronizer of its own. From the next edge on, and
from ``E`` at the earliest, it is 0, so a configuration still in its slot then is
cut, and the counters are initialized at that edge, so the cut costs no credit. When both pins fall
together, the ``rst_n`` half acts first and ``xbar_cfg`` ends its slot as for
``rst_n`` alone.

Egress credit returns
---------------------

A pulse on ``egr_credit`` bit ``e`` in any cycle returns one cell of room to the
counter of egress ``e``. A return in cycle ``t`` is counted at the end of cycle
``t + 1``, and a valid entry of ``xbar_cfg`` is charged at the end of the cycle in
which it appears (phase 0) with ``xbar_slot`` high. Both can happen in one cycle. An arbitration in cycle
``c`` sees every return made up to cycle ``c - 4``.

The counters are 8-bit two's complement. A charge lowers a counter by one and
stops at -128. A return that would take the counter above ``EGRESS_DEPTH``
leaves it at ``EGRESS_DEPTH`` and sets bit 1 of ``ERROR``. A return and a charge
counted in the same edge cancel, so that return is never excess. The counters and the
``egr_credit`` input register are initialized to 32 and to 0 only when
``rst_n`` and ``ring_rst_n`` are asserted together, so returns are counted while
``clk`` logic alone is in reset.

A write of ``EGRESS_DEPTH`` moves every counter by the change of depth. In the
clock edge at which ``EGRESS_DEPTH`` takes a written value ``d`` (0 taken as 1),
every counter changes by ``d - D``, where ``D`` is the depth held before, on top
of that cycle's return and charge. For example, with 12 cells in egress buffer 5
and the depth at 32, counter 5 stands at 20. A write of 20 takes it to 8, and a
write of 10 would take it to -2, so that egress gets no room until three cells
have left. A counter at or below 0 means no room.

Matching rules
--------------

These rules decide every grant. The testbench may predict ``xbar_cfg`` from them
exactly.

Pair state
~~~~~~~~~~

Each pair ``(i, o)`` has a credit (16-bit signed), a reservation (12-bit
unsigned), a cell count (in the VOQ SRAM) and, in flops, an urgency class and a
backlog count. The urgency class is 0 when the credit is 0 or below. Positive
credit maps to classes 1 to ``K - 1``, where ``K`` is ``URGENCY_CLASSES`` and ``b``
is the position of the credit's most significant 1 (0 to 14)::

    class = 1 + (b * (K - 1)) / 15        (integer division)

For ``K = 4`` this gives:

.. list-table::
   :header-rows: 1

   * - credit
     - class
   * - -32768 .. 0
     - 0
   * - 1 .. 31
     - 1
   * - 32 .. 1023
     - 2
   * - 1024 .. 32767
     - 3

A pair is backlogged while it holds more cells than it has nominations still
waiting for their result. Each ingress has at most two such nominations.

Nomination
~~~~~~~~~~

In the first iteration (phase 0) every ingress nominates one output among its
backlogged pairs. In the second iteration (phase 2 of the next slot) an ingress
that was not granted in the first iteration nominates again. Each iteration
leaves out the pairs whose egress is set in a matched mask:

- NOM2 of matching ``m`` uses the mask of ARB1 of ``m``, in which an egress is set
  when it granted in ARB1 or had no room there.
- NOM1 of matching ``m`` uses the mask of ARB2 of matching ``m - 3``, in which an
  egress is set when it had no room in that ARB2. That mask arrives in cycle
  ``c0 - 1`` of matching ``m``, and each ingress keeps it until the next one.
  After a ``clk`` reset the kept mask is empty, so NOM1 of matchings 0, 1 and 2
  leaves out no egress.

An egress granted in ARB1 takes no part in ARB2 but still reports its room in
ARB2, with its own ARB1 grant counted as issued and not yet charged. Without
the mask, an ingress whose most urgent pair waits on a full egress would
nominate that pair in both iterations of every slot, and its other pairs would
get nothing until the egress drained.

In both iterations the ingress takes the highest urgency class, and among pairs
of that class the first output at or after its nomination pointer, counting upward and
wrapping from 47 to 0. When a nomination is granted, the pointer moves to the
granted output plus one (47 wraps to 0), from the first nomination after ``gnt_in``
has carried the grant, which is NOM1 of matching ``m + 2`` for a first-iteration
grant and NOM1 of ``m + 3`` for a second-iteration one.

Grant
~~~~~

Each egress receives the nominations for it and grants one, if it has room. It
takes the highest urgency class, and among requests of that class the first
ingress at or after its grant pointer, counting upward and wrapping. After a
grant the pointer moves to the granted ingress plus one. An egress granted in
the first iteration keeps that grant and takes no part in the second. A grant
in either iteration is final, and a grant charges one cell of the pair's credit
and count.

Room
~~~~

An egress has room when its counter, less the grants that the scheduler has
issued for it and not yet charged, is above zero. A grant is charged when its
configuration leaves. Nominations to an egress without room are not granted.
The same test, made in ARB1 and in ARB2, sets the egress in the matched masks
described under Nomination. The arbiters work from a room level, which is the
counter capped at 7, and 0 when the counter is 0 or below.

Credit and the frame sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant lowers the pair's credit by one, saturating at -32768. At the start of
every frame a sweep adds each pair's reservation to its credit, saturating at
+32767. The sweep of a frame has visited every pair within 400 slots of the
frame's first cycle. The first frame after a ``clk`` reset has no sweep, because
every reservation then reads as zero. A grant and the sweep on one pair in one slot both take
effect, in phase order: the access of phases 0 and 1 first, then that of phases
2 and 3. The urgency class follows each change of credit from the cycle after
the credit is written. For a grant of matching ``m`` that is cycle ``c0 + 8`` for a
first-iteration grant and ``c0 + 14`` for a second-iteration one, in time for
NOM1 and NOM2 of matching ``m + 2``.

Cell counts
~~~~~~~~~~~

Each update adds one cell to the pair and each grant takes one. A grant is never
issued for a pair without a cell. The SRAM count is 21 bits. A grant that finds
the count at zero leaves it at zero and sets bit 0 of ``ERROR``.

Register ring
-------------

The ring carries packets of five bytes, each byte in one ``ring_clk`` cycle with
``ring_in_valid`` high, the bytes of a packet in consecutive cycles. Packets
wait at least one idle cycle between them.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - reply
   * - 0
     - header
     - header
   * - 1, 2
     - address, high byte first
     - address, as in the request
   * - 3, 4
     - write data, high byte first (0 for a read)
     - read data, high byte first (0 for a write or an error)

The header holds reply (bit 7), write (bit 6), error (bit 5) and the node number
(bits 4..0). The scheduler is node 0. A request (bit 7 low) for node 0 is taken
off the ring and answered by a reply with bit 7 set, the write and node bits
copied and the error bit set when the access failed. Every other packet passes
to ``ring_out`` unchanged. The reply leaves between packets. Bytes that arrive
while a reply is leaving wait in an 8-byte buffer and follow it. Every passing
packet leaves one cycle after it arrives, or one idle cycle after the packet
ahead of it on ``ring_out`` if that is later. The master keeps at most one request
to node 0 waiting for its reply, and a second one is dropped without a reply. A
request waits for its reply until the reply's last byte is on ``ring_out``, and
one that arrives before then is dropped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x0000``
     - ``ID``
     - read
     - ``0x5C48``
     - fixed identifier
   * - ``0x0001``
     - ``EGRESS_DEPTH``
     - read, write
     - 32
     - depth of every egress buffer in cells, bits 5..0; a write of 0 is taken as 1, and a write moves every egress counter by the change of depth
   * - ``0x0002``
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bit 0 cell count underflow, bit 1 excess egress return, bit 2 update for an output of 48 or more, bit 3 update less than four cycles after the last accepted one of its ingress; a new error in the cycle of a clear of its bit leaves the bit set
   * - ``0x0003``
     - ``FRAME``
     - read
     - 0
     - number of the current frame, 0 in the first frame after reset, bits 15..0
   * - ``0x4000 + 64i + o``
     - ``RESERVATION``
     - read, write
     - 0
     - reservation of pair ``(i, o)``, bits 11..0
   * - ``0x8000 + 64i + o``
     - ``CREDIT``
     - read
     - 0
     - credit of pair ``(i, o)``, 16-bit two's complement

``i`` and ``o`` run from 0 to 47. Write data bits above a register's field are
ignored. An ``ERROR`` bit is set at the end of cycle ``t + 1`` for an update in
cycle ``t`` (bits 2 and 3), at the end of cycle ``t + 2`` for a return in cycle ``t``
(bit 1), and at the end of cycle ``c0 + 14`` for a grant of matching ``m`` (bit 0),
two cycles after that grant leaves on ``xbar_cfg``. An access to any other address, or a write to a read-only register, is
answered with the error bit set and changes nothing.
A pair access (``RESERVATION`` or ``CREDIT``) uses a phase pair of the pair's
credit SRAM that no grant uses. It reads the word and writes it back, with the
new reservation for a write. It has priority over the sweep in that phase pair.
A reservation write and the sweep on one pair are applied in the order in which
their phase pairs fall, so the sweep of a frame adds the old or the new
reservation and the order is otherwise free. A pair access completes within 24
``clk`` cycles on a scheduler at line rate.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` and ``ring_rst_n`` together
     - power-up: everything below, except that ``xbar_cfg`` can be cut short (Crossbar configuration), and the egress counters go to 32, ``EGRESS_DEPTH`` to 32, the bridge toggles to 0
   * - ``rst_n`` alone
     - all scheduling state is cleared: backlog counts, urgency classes, pointers, matched masks, matchings in flight, the sweep, ``ERROR``, ``FRAME``; every SRAM word reads as zero from then on until it is written; ``xbar_cfg`` finishes its slot and is then 0, and ``xbar_slot`` is 0; updates are ignored; the egress counters, ``egr_credit`` and ``EGRESS_DEPTH`` keep counting and holding
   * - ``ring_rst_n`` alone
     - the ring node drops the packet it is receiving or sending, including one whose first bytes arrive in reset and the rest after the release; its buffer empties and ``ring_out_valid`` is 0; scheduling goes on

Both resets are asynchronous at the pins. Each is sampled by a two-flop
synchronizer of its own clock when it falls as well as when it rises, so the
logic behind it sees the reset change only at a clock edge. When a reset pin
falls in cycle ``t`` of its clock, cycle ``t + 2`` is the first cycle in reset,
and the reset takes effect at the rising edge that ends it. When the pin rises
in cycle ``t``, cycle ``t + 2`` is the first cycle out of reset. A pin that
changes within the setup and hold window of the edge that ends cycle ``t`` may be
seen one cycle later, and cycle ``t + 3`` is then the first in or out of reset.
Outputs that a reset clears change at the edge at which it takes effect.

A pulse of ``rst_n`` must last at least five ``clk`` cycles, so that a
configuration held on the pins ends its slot before the release (Crossbar
configuration), and one of ``ring_rst_n`` at least three ``ring_clk`` cycles. A
power-up must hold both pins low together for at least four ``ring_clk`` cycles.
Two resets that are not a power-up must be at least four ``ring_clk`` cycles
apart, from the rise of one pin to the fall of the other.

Updates on ``occ_update`` and bytes on ``ring_in`` in the cycles in reset are
ignored. Those of the two cycles before the first cycle in reset are taken as
usual, and the reset then acts on what they started as on anything else in
flight: a reset of ``clk`` clears every backlog count, and a reset of
``ring_clk`` drops a packet that is not yet complete and the reply of a request
already taken. Returns on ``egr_credit`` are counted in every cycle of a reset of
``clk`` alone.

Every SRAM word has a cleared flag that drops in the first cycle of a ``clk``
reset. An access that finds its word's flag down works from a word of zero (a
grant leaves credit -1, an update one cell), writes the result (with the new
reservation for a ``RESERVATION`` write) and raises the flag. This holds for pair
accesses over the ring as well as for updates, grants and the sweep.
So the scheduler takes updates from the first cycle after reset, each starts
its pair from zero cells, and a credit or reservation of before the reset never
comes back.

While ``clk`` logic is in reset, a request that reaches it over the ring is
answered with the error bit set, including one already on its way when the reset
began. A request answered with the error bit set has changed nothing. A request reaches the ``clk`` side at most once, so a write is never
applied twice, and exactly one reply is sent for each request taken, except that
a reset of ``ring_clk`` drops the reply of a request in flight. The write of such
a request may or may not take effect, and the next request waits until the
``clk`` side has finished with it. A reset of ``ring_clk`` alone keeps the
request held for the ``clk`` side (its address, data and toggle). After the
release the ring side waits until the ``clk`` side has acknowledged that
request, discards its reply and only then passes on a new one. So a ``clk``
side access is started exactly once for each request taken off the ring, and
no register changes without one.

After reset the first update, return or ring packet may arrive in the first
cycle after the release.

Slice ports
-----------

``sch_slice`` serves ingress ``8s .. 8s + 7`` and egress ``8s .. 8s + 7`` of
slice ``s``, and has no parameter or pin that says which ``s`` it is. Every input
is registered at the slice edge and every output comes from a register, except
``clk``, ``rst_n`` and scan. ``p`` is the slice-local port (0 to 7) and ``CB`` is
the class width, ``clog2(URGENCY_CLASSES)``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - spine
     - clock; synchronous reset, asserted low
   * - ``slot_in``
     - in
     - 3
     - spine
     - bits 1..0 the phase of the next cycle, bit 2 high when the next cycle is phase 0 of slot 0 of a frame
   * - ``nom_out``
     - out
     - 8 x (7 + CB)
     - spine
     - per ingress ``p``: valid, output number (6), class
   * - ``nom_in``
     - in
     - 48 x (4 + CB)
     - spine
     - per global ingress: valid, local egress (3), class; valid only for this slice's egress
   * - ``gnt_out``
     - out
     - 56
     - spine
     - bits 47..0 ingress granted by one of this slice's egress; bits 55..48 per egress of this slice, after ARB1 granted or without room, after ARB2 without room
   * - ``gnt_in``
     - in
     - 56
     - spine
     - bits 7..0 this slice's ingress granted; bits 55..8 the matched mask of all 48 egress (bits 55..48 of every slice)
   * - ``room_in``
     - in
     - 8 x 3
     - spine
     - room level of each egress, 0 to 7
   * - ``cfg_valid``, ``cfg_write``, ``cfg_ingress``, ``cfg_output``, ``cfg_wdata``
     - in
     - 1, 1, 3, 6, 12
     - spine
     - pair access request, one cycle
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 28
     - spine
     - completion, one cycle: credit (27..12) and reservation (11..0) as read
   * - ``cfg_error``
     - out
     - 1
     - spine
     - one cycle for each cell count underflow
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - spine
     - scan
   * - ``occ_in``
     - in
     - 8 x 7
     - far
     - per ingress ``p``: valid, output number
   * - ``fin_out``
     - out
     - 8 x 7
     - far
     - per egress ``p``: valid, granted ingress number

Bus fields are packed with element 0 in the low bits and, within an element, the
valid bit highest and the class lowest. For example, ``nom_out`` element ``p``
with ``CB = 2`` is bits ``9p+8 .. 9p``: valid at ``9p+8``, output at ``9p+7 .. 9p+2``
and class at ``9p+1 .. 9p``.

Slice timing
~~~~~~~~~~~~

With ``c0`` the phase-0 cycle that starts matching ``m``:

.. list-table::
   :header-rows: 1

   * - cycle
     - slice pins
   * - ``c0 + 1``
     - ``nom_out`` holds the first-iteration nominations
   * - end of ``c0 + 2``
     - ``nom_in`` is sampled into the request registers
   * - ``c0 + 4``
     - ``gnt_out`` holds the first-iteration grants and the ARB1 mask
   * - end of ``c0 + 5``
     - ``gnt_in`` is sampled (first iteration)
   * - ``c0 + 7``
     - ``nom_out`` holds the second-iteration nominations
   * - end of ``c0 + 8``
     - ``nom_in`` is sampled (second iteration)
   * - ``c0 + 10``
     - ``gnt_out`` holds the second-iteration grants and the ARB2 mask, and ``fin_out`` the final grants
   * - end of ``c0 + 11``
     - ``gnt_in`` is sampled (second iteration), and its mask is kept for NOM1 of matching ``m + 3``

The top puts one register between the slices on each crossing, so a value driven
by one slice in cycle ``c`` is at the other slices' pins in cycle ``c + 1``. An
update at the slice's ``occ_in`` in cycle ``u`` is visible to its nominators from
``u + 2``. ``room_in`` in cycle ``c`` gives each counter as it stood at the end of cycle
``c - 2``, capped at 7. A grant of matching ``m`` is charged at the end of cycle
``c0 + 12``, so it first shows at ``room_in`` in cycle ``c0 + 14`` and in the
arbiter's room register in cycle ``c0 + 15``. Until then the arbiter counts it
as issued and not yet charged. A pair access is answered by ``cfg_done`` once its read-modify-write
has written the SRAM, and a new request may follow in the cycle after
``cfg_done``.

Credit-cap revision
-------------------

The credit-cap revision limits the burst that an idle pair can bank. It differs
from the base revision only in what the frame sweep writes back. With ``C`` the
credit that the sweep reads and ``R`` the reservation in the same word, it
writes::

    credit = min(C + R, 2R)

So a pair that is idle from a credit of 0 reaches ``2R`` at its second sweep and
stays there. The sweep's schedule, grants, the floor at -32768, the urgency
classes, the register map (``ID`` included) and the timing at the pins are those
of the base revision. The largest reservation, 4095, gives a cap of 8190, so the
sum never reaches +32767, and no credit in this revision is ever above 8190.

.. list-table::
   :header-rows: 1

   * - credit ``C`` read by the sweep
     - written back
     - example with ``R = 20``
   * - ``C <= R``, negative credit included
     - ``C + R``
     - -25 becomes -5, then 15, then 35
   * - ``C > R``
     - ``2R``
     - 35 becomes 40, and 40 stays 40

A credit above ``2R`` when the sweep comes, as after software has lowered the
reservation, is lowered to ``2R`` by that sweep. We chose to clamp it because
the cap is there to bound the burst that a pair can take ahead of its rate, and
a credit banked under the old reservation would otherwise keep that burst for as
long as the pair stays idle. For example, a pair that banked 2000 under a
reservation of 1000 and is then given 300 holds 600 after the next sweep.

A reservation of 0 gives a cap of 0. The next sweep clears a positive credit and
leaves a credit of 0 or below as it is, so writing 0 takes back whatever the pair
has banked.

A grant and the sweep on one pair in one slot both take effect in phase order, as
in the base revision, and the cap applies to the credit that the sweep reads.
The result then depends on the order. A pair at its cap of 200 (``R = 100``)
that is granted once in the slot of its sweep ends at 199 when the sweep holds
phases 0 and 1, and at 200 when the grant does. The slot in which the sweep
visits a pair is left free within its 400 slots, so both outcomes are allowed.

A pair access still has priority over the sweep in its phase pair. The sweep
reads the reservation from the same word as the credit, so it adds and caps with
the same reservation, the old one or the new one. For example, with a credit of
100 and the reservation lowered from 100 to 30 while the sweep runs, the pair
holds 200 or 60 afterwards and never 130. A ``CREDIT`` read returns the credit
from before or after the sweep.
