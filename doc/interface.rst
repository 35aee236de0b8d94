Amami-DCC interface
===================

Amami-DCC is the compound-access controller for one 128-bit channel of a
stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines
from the L3, keeps the 29 tags of each set in the same 2 KB DRAM row as the
set's data, and answers with the line, a miss, a completion or a dirty victim.
It drives the channel's PHY over a DFI at a 1:2 clock ratio and is programmed
over an 8-bit register ring.

This document specifies everything you can see at the ports and registers of
the block ``dcc`` in release 1.7. Cycle counts are ck_ctl cycles unless
another clock is named.

Ports
-----

Every input is captured in a register next to its pin and every output leaves
a register, apart from the reset paths described under `Resets`_. The side is
the edge of the block where the pin stands.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 14 43

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``ck_ctl_hi``
     - in
     - 1
     -
     - southwest corner
     - PHY clock at 850 MHz, input A of the ck_ctl mux
   * - ``ck_ctl_lo``
     - in
     - 1
     -
     - southwest corner
     - PHY clock at 425 MHz, input B of the ck_ctl mux
   * - ``ck_fab``
     - in
     - 1
     -
     - north, centre
     - fabric clock, 1.0 GHz
   * - ``ck_ring``
     - in
     - 1
     -
     - west
     - ring clock, 100 MHz
   * - ``ck_scan``
     - in
     - 1
     -
     - west
     - scan clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``rst_ctl_n``
     - in
     - 1
     - async
     - west
     - controller reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 for scan test, when every clock of the block comes from ``ck_scan``
   * - ``scan_en``
     - in
     - 1
     - ck_scan
     - west
     - 1 to shift the scan chains
   * - ``scan_in``
     - in
     - 8
     - ck_scan
     - west
     - scan chain inputs, bit c feeds chain c
   * - ``scan_out``
     - out
     - 8
     - ck_scan
     - west
     - scan chain outputs
   * - ``l3_req_valid``
     - in
     - 1
     - ck_fab
     - north, west half
     - a request beat is offered
   * - ``l3_req_ready``
     - out
     - 1
     - ck_fab
     - north, west half
     - the block takes the offered beat
   * - ``l3_req_op``
     - in
     - 2
     - ck_fab
     - north, west half
     - request type, beat 0 only
   * - ``l3_req_id``
     - in
     - 8
     - ck_fab
     - north, west half
     - request identifier, beat 0 only
   * - ``l3_req_addr``
     - in
     - 42
     - ck_fab
     - north, west half
     - line address, beat 0 only
   * - ``l3_req_data``
     - in
     - 256
     - ck_fab
     - north, west half
     - half a line, byte i at bits 8i+7 to 8i
   * - ``l3_req_last``
     - in
     - 1
     - ck_fab
     - north, west half
     - last beat of the request
   * - ``l3_rsp_valid``
     - out
     - 1
     - ck_fab
     - north, east half
     - a response beat is offered
   * - ``l3_rsp_ready``
     - in
     - 1
     - ck_fab
     - north, east half
     - the L3 takes the offered beat
   * - ``l3_rsp_type``
     - out
     - 2
     - ck_fab
     - north, east half
     - response type
   * - ``l3_rsp_id``
     - out
     - 8
     - ck_fab
     - north, east half
     - identifier of the request answered
   * - ``l3_rsp_addr``
     - out
     - 42
     - ck_fab
     - north, east half
     - line address (the victim's for EVICT)
   * - ``l3_rsp_data``
     - out
     - 256
     - ck_fab
     - north, east half
     - half a line, byte i at bits 8i+7 to 8i
   * - ``l3_rsp_last``
     - out
     - 1
     - ck_fab
     - north, east half
     - last beat of the response
   * - ``dfi_address_p0``
     - out
     - 14
     - ck_ctl
     - south
     - address of the phase 0 (column) command
   * - ``dfi_address_p1``
     - out
     - 14
     - ck_ctl
     - south
     - address of the phase 1 (row) command
   * - ``dfi_bank_p0``
     - out
     - 4
     - ck_ctl
     - south
     - bank of the phase 0 command
   * - ``dfi_bank_p1``
     - out
     - 4
     - ck_ctl
     - south
     - bank of the phase 1 command
   * - ``dfi_cs_n_p0``
     - out
     - 1
     - ck_ctl
     - south
     - chip select, phase 0
   * - ``dfi_cs_n_p1``
     - out
     - 1
     - ck_ctl
     - south
     - chip select, phase 1
   * - ``dfi_ras_n_p0``
     - out
     - 1
     - ck_ctl
     - south
     - row strobe, phase 0
   * - ``dfi_ras_n_p1``
     - out
     - 1
     - ck_ctl
     - south
     - row strobe, phase 1
   * - ``dfi_cas_n_p0``
     - out
     - 1
     - ck_ctl
     - south
     - column strobe, phase 0
   * - ``dfi_cas_n_p1``
     - out
     - 1
     - ck_ctl
     - south
     - column strobe, phase 1
   * - ``dfi_we_n_p0``
     - out
     - 1
     - ck_ctl
     - south
     - write enable, phase 0
   * - ``dfi_we_n_p1``
     - out
     - 1
     - ck_ctl
     - south
     - write enable, phase 1
   * - ``dfi_cke_p0``
     - out
     - 1
     - ck_ctl
     - south
     - clock enable, phase 0, always equal to ``dfi_cke_p1``
   * - ``dfi_cke_p1``
     - out
     - 1
     - ck_ctl
     - south
     - clock enable, phase 1
   * - ``dfi_wrdata``
     - out
     - 512
     - ck_ctl
     - south
     - one whole write burst, byte i at bits 8i+7 to 8i
   * - ``dfi_wrdata_mask``
     - out
     - 64
     - ck_ctl
     - south
     - bit i is 1 when burst byte i is not written
   * - ``dfi_wrdata_en_p0``
     - out
     - 1
     - ck_ctl
     - south
     - write data valid, phase 0
   * - ``dfi_wrdata_en_p1``
     - out
     - 1
     - ck_ctl
     - south
     - write data valid, phase 1
   * - ``dfi_rddata_en_p0``
     - out
     - 1
     - ck_ctl
     - south
     - read data expected, phase 0
   * - ``dfi_rddata_en_p1``
     - out
     - 1
     - ck_ctl
     - south
     - read data expected, phase 1
   * - ``dfi_rddata``
     - in
     - 512
     - ck_ctl
     - south
     - one whole read burst, byte i at bits 8i+7 to 8i
   * - ``dfi_rddata_valid``
     - in
     - 2
     - ck_ctl
     - south
     - read data valid, one bit per phase
   * - ``dfi_init_start``
     - out
     - 1
     - ck_ctl
     - south
     - request to the PHY to initialise at ``dfi_frequency``
   * - ``dfi_init_complete``
     - in
     - 1
     - ck_ctl
     - south
     - the PHY has finished initialising
   * - ``dfi_frequency``
     - out
     - 1
     - ck_ctl
     - south
     - rate for the next initialisation, 0 for 850 MHz, 1 for 425 MHz
   * - ``ring_in_data``
     - in
     - 8
     - ck_ring
     - west
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ck_ring
     - west
     - ``ring_in_data`` holds a packet byte
   * - ``ring_out_data``
     - out
     - 8
     - ck_ring
     - west
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ck_ring
     - west
     - ``ring_out_data`` holds a packet byte
   * - ``ring_node_id``
     - in
     - 4
     - static
     - west
     - this node's number on the ring, tied at the top level

The DFI ports are timed on ck_ctl, which is ck_ctl_hi at 850 MHz (1.176 ns)
after every controller reset and ck_ctl_lo at 425 MHz after a switch to the low
rate. ck_fab, ck_ring and ck_ctl are asynchronous to one another.

Lines, sets and rows
--------------------

A line is 64 bytes and ``l3_req_addr`` is its line address. The address splits
as follows, so that consecutive lines fall into consecutive banks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - 3:0
     - bank
     - one of 16 DRAM banks
   * - 17:4
     - row
     - one of 16,384 rows of the bank
   * - 41:18
     - tag
     - stored in the tag entry

A set is one (bank, row) pair and holds 29 ways. The row has 32 columns, each
one 64-byte burst.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - 0
     - tag burst 0, ways 0 to 9
   * - 1
     - tag burst 1, ways 10 to 19
   * - 2
     - tag burst 2, ways 20 to 28
   * - 3 + w
     - the line held in way w, for w from 0 to 28

The entry of way w is entry k = w mod 10 of tag burst w / 10 (integer
division). It occupies bytes 6k to 6k+5 of the burst, which are burst bits
48k+47 to 48k.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Entry bits
     - Field
     - Meaning
   * - 23:0
     - tag
     - address bits 41:18 of the line in the way
   * - 24
     - valid
     - the way holds a line
   * - 25
     - dirty
     - the line is newer than the copy in main memory
   * - 30:26
     - age
     - allocations in the set since this way was filled, saturating at 28
   * - 47:31
     - zero
     - always written as 0

Bytes 60 to 63 of bursts 0 and 1 and bytes 54 to 63 of burst 2 hold no entry.
The block never writes them. Byte i of a line is byte i of its data burst.

Requests
--------

A request beat is transferred at a rising edge of ck_fab at which
``l3_req_valid`` and ``l3_req_ready`` are both 1. Once you raise
``l3_req_valid``, keep it and the beat unchanged until the beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - ``op``
     - Request
     - Beats
     - Contents
   * - 0
     - READ
     - 1
     - op, id and address, ``l3_req_last`` 1, data ignored
   * - 1
     - WRITE
     - 2
     - beat 0 carries op, id, address and line bytes 0 to 31, beat 1 carries
       bytes 32 to 63 with ``l3_req_last`` 1
   * - 2
     - FILL
     - 2
     - as WRITE
   * - 3
     - reserved
     - 1
     - handled as READ

The block ignores op, id and address on beat 1. A request whose
``l3_req_last`` is 1 on beat 0 of a WRITE or FILL, or 0 on a READ, is a protocol
error of the L3, and the block's behaviour after it is undefined. You may leave
idle cycles between the two beats of a request.

``l3_req_ready`` is 0 in each of these cases:

- while ``rst_fab_n`` is 0, falling as soon as the reset asserts
- while the controller is not accepting requests, which is during a controller
  reset, the DFI initialisation, the tag clear and the drain that follows a
  fabric reset. After ``rst_ctl_n`` asserts, ``l3_req_ready`` falls within
  7.6 ns at 850 MHz and 12 ns at 425 MHz (run M1), through the controller's
  reset synchroniser and the crossing to ck_fab, and a request taken in that
  time gets no response.
- for the first beat of a WRITE or FILL while no write-buffer line is free
- while the header FIFO into the controller is full

While fewer than two write-buffer lines are free, ``l3_req_ready`` may be 0
for any first beat, READ included. Once the first beat of a WRITE or FILL has
been taken, ``l3_req_ready`` stays 1 until the second beat is taken, unless
``rst_fab_n`` asserts. The order of requests is the order in which their first
beats are taken. This is their arrival order.

Responses
---------

A response beat is transferred at a rising edge of ck_fab at which
``l3_rsp_valid`` and ``l3_rsp_ready`` are both 1. The block keeps
``l3_rsp_valid`` and the beat unchanged until the beat is taken, except as
described under `Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - ``type``
     - Response
     - Beats
     - Contents
   * - 0
     - HIT
     - 2
     - the line, bytes 0 to 31 on beat 0 and 32 to 63 on beat 1
   * - 1
     - MISS
     - 1
     - no data
   * - 2
     - DONE
     - 1
     - no data
   * - 3
     - EVICT
     - 2
     - the victim line, bytes 0 to 31 on beat 0 and 32 to 63 on beat 1

``l3_rsp_id`` is the identifier of the request answered. ``l3_rsp_addr`` is
the request's address, except for EVICT, where it is the victim's line address
(victim tag in bits 41:18, the request's row and bank below). Type, id and
address are the same on both beats of a two-beat response, and
``l3_rsp_last`` marks the last beat. ``l3_rsp_data`` is not specified on a
one-beat response.

Every request gets exactly one response. Do not reuse an identifier while its
request has no response. Accept responses without waiting for the block to
take a request, because the block stops taking requests when its response
buffer is full.

Outcomes
--------

A hit needs a valid entry of the set whose tag equals the request's tag. The
block answers as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Request
     - Hit
     - Miss
   * - READ
     - HIT with the line, tags unchanged
     - MISS, tags unchanged, nothing allocated
   * - WRITE
     - the line is written to its way, the way becomes dirty, DONE
     - allocated dirty with the new line, EVICT if the victim was valid and
       dirty, else DONE
   * - FILL
     - nothing is written, because the cached copy can be newer, DONE
     - allocated clean with the new line, EVICT if the victim was valid and
       dirty, else DONE

The victim of a set is its lowest-numbered invalid way. If every way is valid,
it is the way with the highest age, and the lowest-numbered of those on a tie.

An allocation writes the new way's entry as the request's tag, valid 1, dirty 1
for WRITE or 0 for FILL, and age 0. Every other valid way's age becomes the
smaller of its age plus 1 and 28. Invalid ways keep their entries. A WRITE hit
sets the hit way's dirty bit and leaves every age unchanged. A READ hit and a
FILL hit change no entry.

Rows that the tag clear has not covered hold whatever the DRAM powered up with.
The block applies the same rules to them. Ages above 28 from such a row take
part in the victim choice as they are and become 28 when aged. Which way hits
when several valid entries of such a row match is not specified.

Access sequences
----------------

Each access opens its row, issues its column commands and closes the row with
an explicit PRE, so every access is close-page. The three tag reads come first
and the rest depends on the result.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Commands after ACT and the tag reads RD c0, RD c1 and RD c2
   * - READ hit
     - RD c(3+w) in the booked slot, PRE
   * - READ miss
     - PRE
   * - WRITE hit
     - WR c(3+w) with the line and every mask bit 0, WR of the hit way's tag
       burst with only that entry's six bytes enabled, PRE
   * - WRITE or FILL miss
     - RD c(3+v) of a valid dirty victim v in the booked slot, then WR c(3+v)
       with the new line and every mask bit 0, WR c0, c1 and c2 with the new
       entries, PRE
   * - FILL hit
     - PRE
   * - CLEAR
     - internal, see `Initialisation and tag clear`_, WR c0, c1 and c2, PRE

The order of the writes of one access is not specified. The tag writes of an
allocation may enable any bytes of an entry as long as every entry ends equal
to its new value. They enable at least the new way's six bytes and byte 3
(bits 31:24) of every aged entry. Bytes that hold no entry are always masked.

DFI commands
------------

Column commands (RD, WR) go on phase 0 and row commands (ACT, PRE, REF, SRE,
SRX) on phase 1. At most one column command and one row command are issued in
a cycle. A phase without a command carries a deselect.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 18 12 24

   * - Command
     - Phase
     - cs_n ras_n cas_n we_n
     - cke
     - bank
     - address
   * - ACT
     - 1
     - 0 0 1 1
     - 1
     - bank
     - row
   * - PRE
     - 1
     - 0 0 1 0
     - 1
     - bank
     - 0
   * - REF
     - 1
     - 0 0 0 1
     - 1
     - bank
     - 0
   * - SRE
     - 1
     - 0 0 0 1
     - 0 from this cycle
     - 0
     - 0
   * - SRX
     - 1
     - 1 1 1 1
     - 1 from this cycle
     - 0
     - 0
   * - RD
     - 0
     - 0 1 0 1
     - 1
     - bank
     - column in bits 4:0, 0 above
   * - WR
     - 0
     - 0 1 0 0
     - 1
     - bank
     - column in bits 4:0, 0 above
   * - deselect
     - either
     - 1 1 1 1
     - unchanged
     - 0
     - 0

REF refreshes the one bank named. ``dfi_cke_p0`` always equals
``dfi_cke_p1``. Apart from a controller reset, cke falls only with SRE, and it
rises only with SRX or at the end of initialisation, each time with a
deselect on phase 0.

Read and write data
-------------------

Each burst crosses the DFI whole, in one controller cycle. Byte i of the burst
is bits 8i+7 to 8i of ``dfi_rddata`` or ``dfi_wrdata`` and bit i of
``dfi_wrdata_mask``.

For a RD on the pins in cycle n, ``dfi_rddata_en_p0`` and ``dfi_rddata_en_p1``
are both 1 in cycle n. The PHY returns the burst on ``dfi_rddata`` with
``dfi_rddata_valid`` equal to 2'b11 in cycle n + T_RDLAT, in command order, and
keeps ``dfi_rddata_valid`` at 2'b00 in every other cycle.

For a WR on the pins in cycle n, the block drives the burst on ``dfi_wrdata``,
its mask on ``dfi_wrdata_mask`` and 1 on ``dfi_wrdata_en_p0`` and
``dfi_wrdata_en_p1`` in cycle n + T_WRLAT. T_WRLAT must be at least 1. A mask
bit of 1 means that the byte is not written. In cycles without write data both
enables are 0 and the data and mask are not specified.

Tag-to-data latency
-------------------

The data column read of an access, for a hit or for a dirty victim, is on the
DFI pins exactly 4 cycles after the cycle in which the access's last tag burst
is on ``dfi_rddata``. This holds at both rates and under any mix of traffic. The
block books that column slot when it issues the last tag read, and no other
command takes a booked slot.

Throughput
----------

With READ requests that hit and are spread over the banks, a queue kept
supplied and responses taken without delay, the block completes at least 250
read hits per 1000 cycles while refresh runs at its default interval. That is
one hit every four cycles, 13.6 GB/s of line data at 850 MHz and 6.8 GB/s at
425 MHz.

Each hit uses four column slots, so the column bus must be full. The three
tag reads of an access issue within four consecutive cycles, at offsets from
the first tag read that depend on T_RDLAT, so that the four column reads of the
access fall on the four different values of the cycle number modulo 4.
Successive accesses can then start every four cycles. The data read follows
the last tag read by T_RDLAT + 4 cycles, which fixes the offsets:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - T_RDLAT mod 4
     - Tag read offsets
     - Data read offset
   * - 1 (default 9)
     - 0, 1, 2
     - T_RDLAT + 6 (15 by default)
   * - 2
     - 0, 2, 3
     - T_RDLAT + 7
   * - 3
     - 0, 1, 3
     - T_RDLAT + 7
   * - 0
     - no offsets fill every slot
     -

When T_RDLAT is a multiple of 4, the data read lands on the same value modulo
4 as the last tag read, whatever the offsets. Accesses can then start only
every eight cycles, and a steady stream reaches 125 read hits per 1000 cycles
(6.8 GB/s at 850 MHz) at both rates. Program T_RDLAT to a multiple of 4 only if
the PHY leaves no choice.

An access has ended once its response is posted, its PRE has issued and its
write line, if it has one, is free again. The block ends one access in each
cycle, the lowest-numbered bank first, so an access that is ready to end waits
one cycle for each access of a lower-numbered bank that is ready before it has
ended, at most 15 cycles. Its bank can then take a new grant.

A hit holds its bank from grant until its access has ended, about
2 x T_RDLAT + 28 cycles, so 16 banks keep one hit every four cycles only up to
a T_RDLAT of about 17. With read hits over the banks in turn, the block keeps
250 at every T_RDLAT up to 17 that is not a multiple of 4. Above that the rate
falls as the table gives, the least of three draws of 5,000 cycles, which agree
within 0.4 (run M4). The block also tracks up to 32 column reads whose
data has not yet returned, and at T_RDLAT 31 a new access waits until the
tracker has room for its four reads.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - T_RDLAT
     - 850 MHz
     - 425 MHz
   * - 18, 19
     - 245.2, 245.2
     - 240.4, 240.2
   * - 21, 22, 23
     - 230.6, 219.2, 218.8
     - 226.6, 215.4, 214.6
   * - 25, 26, 27
     - 208.4, 198.0, 198.0
     - 206.2, 196.0, 195.6
   * - 29, 30, 31
     - 188.4, 180.0, 166.6
     - 186.8, 178.6, 166.8

A four-activate window limits the rate, because each hit needs one ACT and
each bank's refresh needs one REF. Each bank takes its REF within 24 ticks of
the last and, while places are spare, at 16. At the default T_REFI a tick is
414 cycles at 850 MHz and 207 cycles at 425 MHz, since T_REFI counts 850 MHz
cycles. The window allows 4000 / T_FAW commands per 1000 cycles, so the hit
rate can be no more than the smaller of 250 and 4000 / T_FAW less
16000 / (24 x 414) at 850 MHz or 16000 / (24 x 207) at 425 MHz.

The block stays below that bound once the window binds. A place that opens
while no granted access waits for its ACT is lost, and accesses wait for their
ACTs in bursts, because starts keep to the four-cycle frame and a bank holds
its access from grant until its access has ended. The full rate therefore
needs some places to spare: 266.7 commands per 1000 cycles at T_FAW 15 serve
252.4 at 850 MHz but, with banks in turn, not 254.8 at 425 MHz.

The figures that the block keeps depend on the traffic once the window binds.
The table gives them for read hits kept waiting in two lines of each of the 8
cleared rows of every bank, with responses taken at once, the default timing
registers and T_RDLAT 10. It covers three orders of banks: banks in turn,
rounds in which every 16 requests take each bank once in random order, and
drawn banks, where each request's bank is drawn alone. Rounds and drawn banks
were measured over 5,000 cycles once the queue is full, 24 draws at T_FAW 16
and 20 and 8 draws at each other T_FAW, and banks in turn over 20,000 cycles in
8 draws (run M4). A figure given as at least a value is the least that any
draw kept.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - 850 MHz
     - 425 MHz
   * - commands per 1000 cycles at the full rate
     - 252.4
     - 254.8
   * - largest T_FAW at the full rate, by the bound
     - 15
     - 15
   * - hit rate at T_FAW 20, by the bound
     - 198.4
     - 196.8
   * - largest T_FAW at which the block keeps 250, rounds
     - 15
     - 15
   * - largest T_FAW at which the block keeps 250, banks in turn
     - 15
     - none measured; at least 249.9 at T_FAW 14
   * - hit rate at T_FAW 16, rounds, drawn banks, banks in turn
     - at least 224.6, 224.6, 199.8
     - at least 225.8, 220.8, 207.1
   * - hit rate at T_FAW 20, rounds, drawn banks, banks in turn
     - at least 183.8, 185.4, 171.1
     - at least 183.0, 185.8, 169.2
   * - hit rate with drawn banks at T_FAW 0, 14 and 15
     - at least 235.0
     - at least 229.0

Drawn banks never keep 250, with a window or without one, because a request to
a bank that still holds its access leaves the column bus idle. Once the window
binds, banks in turn keep the least. At a T_RDLAT that
is a multiple of 4 the rate is at most 125.

Writes share the column bus with the booked reads. A write, of data or of a
tag burst, issues only if its write-to-read window of T_WRLAT + 1 + T_WTR
cycles ends before the next booked read, and only T_RTW or more cycles after
the previous read.

A write waits from the cycle in which the last tag burst of its access is on
``dfi_rddata`` (cycle n) until its WR is on the pins, whether it waits for a
window or behind the writes of other accesses. If a write of that access is not
on the pins by cycle n + 64, no access has its first tag read on the pins after
cycle n + 65 until every access whose first tag read was on the pins by then
has issued all of its reads and writes. The next first tag read is then at
least 3 cycles after the last of those commands. The block may also hold tag
reads in this way when the access's last write is on the pins in cycle n + 63
or n + 64. A stream of read hits can therefore not hold a write, or the refresh
of the write's bank, back for ever.

DRAM timing rules
-----------------

The block obeys the rules below. Each minimum is the number of cycles between
the cycles in which the two commands are on the pins, and each term is the
register of that name.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - From, to
     - Minimum
   * - ACT to RD or WR, same bank
     - T_RCD
   * - ACT to ACT, same bank
     - T_RC
   * - ACT or REF to ACT or REF, any two banks
     - T_RRD
   * - ACT or REF to the fourth ACT or REF after it, any banks
     - T_FAW, when T_FAW is not 0
   * - ACT to PRE, same bank
     - T_RAS
   * - PRE to ACT or REF, same bank
     - T_RP
   * - PRE of the last open bank to SRE
     - T_RP
   * - RD to PRE, same bank
     - T_RTP
   * - WR to PRE, same bank
     - T_WRLAT + 1 + T_WR
   * - WR to RD, any banks
     - T_WRLAT + 1 + T_WTR
   * - RD to WR, any banks
     - T_RTW
   * - REF to ACT, same bank
     - T_RFC
   * - SRX to any command
     - T_XS

Every RD and WR goes to a bank whose row is open. SRE is issued only while
every bank is precharged. While cke is 0 the only command is SRX.

Four-activate window
~~~~~~~~~~~~~~~~~~~~

The reference document expects a stacked DRAM to have no four-activate window,
so T_FAW resets to 0 and the block then applies none. For a DRAM whose
datasheet gives one, program T_FAW with tFAW in ck_ctl cycles, rounded up. The
window counts ACT and REF, the commands that T_RRD spaces, since a per-bank
refresh opens a row inside the DRAM. SRE and SRX are not counted.

With T_FAW not 0, no more than four ACT or REF commands are on the pins in any
T_FAW consecutive cycles. Each ACT or REF is at least T_FAW cycles after the
fourth ACT or REF before it, with T_FAW the value in use. A new value applies
from the second cycle after the shadows load it. With a T_FAW of 4 x T_RRD or
less the window itself never delays a command, because T_RRD already spaces
four commands that far apart, but a late bank's waiting REF still goes before
any ACT (see `Refresh`_).

The window applies to every ACT, those of the tag clear's CLEAR accesses
included, and to every REF. Its history is kept through self-refresh and the
rate switch: the cycles counted at 425 MHz are longer, so a window counted
across a switch is never shorter in time than its value. SRX is followed by
T_XS before any command, and T_XS exceeds tFAW on every DRAM, so the history
does not delay the first commands after SRX at the defaults. A controller reset
clears the history. The DRAM is initialised again before the next command, so
no earlier command can count against it.

Refresh
-------

Refresh is per bank. The block counts refresh ticks, one every T_REFI 850 MHz
cycles. The count advances by 1 in each ck_ctl cycle at 850 MHz and by 2 at
425 MHz, so a tick keeps its length in time at both rates. A tick falls within
two cycles of each multiple of T_REFI 850 MHz cycles after SRX or after the
rise of cke in initialisation, counting the cycles as above. In the formulas below r is 1 at 850 MHz and 2 at 425 MHz, so
that a tick lasts T_REFI / r ck_ctl cycles.

Each bank has a refresh age: the number of ticks since its last REF, which
stops at 31. A REF sets its bank's age to 0, and each tick adds 1 to the age of
every other bank. At each SRX and at the rise of cke in initialisation, and
whenever CONTROL.REFRESH_EN returns to 1, the ages start again: bank b starts
at 15 - b, as though the banks had been refreshed in turn one tick apart,
bank 0 first and bank 15 at the restart. Bank b is then ready at the
(b + 1)-th tick, as every bank is 16 ticks after its REF. A bank's age sets
what it may do.

- From age 16 the bank is ready. Its REF may go once its row is closed and the
  bank is past T_RP since its PRE, T_RC since its last ACT and T_RFC since its
  last REF, but only in a cycle after one in which T_RRD, the four-activate
  window and that spacing already allowed it and no ACT was on the pins. A
  ready bank's REF therefore never takes a place from an ACT that can go at
  once. A ready bank still takes new accesses and ACTs. The REF of a due bank
  follows the same rule until the bank is late.
- The bank is due once it is ready and 4 ticks have passed since T_RFC ended
  after its last REF. After a restart of the ages every bank counts as past
  T_RFC, so it is due from age 16, and where T_RFC ends within 12 ticks of the
  REF a bank is ready and due at once. Outside a rate switch's drain a due bank
  takes no ACT until its REF.
  It is granted no queued request from the second cycle after it becomes due,
  and the tag clear starts no CLEAR access for it from the cycle after. An
  access granted to it whose ACT has not issued waits for the REF, and its ACT
  follows the REF by T_RFC or more. An access whose row is already open runs
  on, and of the accesses whose rows are open it starts its tag reads first.
  Other banks take their ACTs as usual meanwhile.
- The bank is late once it has been due for 4 ticks, that is from the later of
  age 20 and the eighth tick after T_RFC ended. Its REF goes before any ACT,
  whatever T_FAW, within the bounds given below.

Of the banks whose REF can go in a cycle, the one refreshed longest ago goes
first. Since the ages restart, bank 0 counts as refreshed longest ago, then
bank 1, and so on. REFs therefore go in the order in which the banks became
ready, and a late bank's REF goes before that of any bank that is not late.
A REF never goes in the cycle right after an ACT or another REF, so two REFs
are at least 2 cycles apart whatever T_RRD.

During the drain of a rate switch, until every access has ended, the banks
are refreshed by the rules above, except that no REF goes for a bank that is
ready or due but not late, and a due bank is not held from its ACT. While a due
bank's access waits for its ACT in the drain, no bank that is not due takes an
ACT, from the second cycle after the bank becomes due or the drain begins. The
order among due banks is not specified.
Once every access has ended, the block refreshes every bank once more. Each
REF goes in the first cycle that T_RRD, the four-activate window and the
spacing of a bank still to be refreshed allow, and of the banks whose REF can
go, the one refreshed longest ago goes first. SRE follows once every
bank has had one of these REFs and is past T_RFC. A bank that has had its REF
there takes no other before SRE, even once it is late, because SRE follows
within its window. REFs made in the drain before
every access has ended do not count, because with a long access they could lie
a whole window before SRE. At the allowed settings below, the sixteen REFs take
no more than 15 x T_REFI / r cycles, or T_RFC where a bank was refreshed just
before, and SRE follows the last by T_RFC and a few cycles, so SRE comes within
the window of the first of them. An access that writes tags is activated only
when one of the four tag contexts is free.

A late bank's REF waits for the PRE of the access whose row is open, not for
the access's response. Once a late bank's row is closed and the bank is past
T_RP since its PRE, T_RC since its last ACT and T_RFC since its last REF, the
block issues no ACT of another bank more than 4 cycles later until that REF is
on the pins. With T_FAW at 0 the REF is on the pins within T_RRD + 4 cycles
after that cycle. With T_FAW not 0 it takes the window's next place, or the
cycle after it where T_RRD ends in that place, and is on the pins within
T_FAW + T_RRD + 4 cycles after that cycle. In both bounds T_RRD counts as at least 2. Both bounds hold provided that cke
stays 1, T_XS has passed since SRX, no rate switch is draining the banks and no
other bank's REF goes first. Each REF that goes first adds T_FAW + T_RRD + 4
cycles to the bound of the next.

While cke is 1 and CONTROL.REFRESH_EN is 1, every bank is refreshed at least
once in any window of 2 x 16 x T_REFI x 1.176 ns, that is 32 x T_REFI / r
ck_ctl cycles. The window starts again at each SRX and at the rise of cke in
initialisation, and self-refresh counts as a refresh of every bank. With REFRESH_EN at 0 the block issues no REF, the
tick count stops and no bank is ready, due or late, and the DRAM keeps its
contents only as long as its retention allows. When REFRESH_EN returns to 1
the tick count resumes where it stopped, the ages start again and the refresh
window starts again.

Within the allowed settings below, T_RFC ends within 16 ticks of the REF, so a
bank becomes late at most 24 ticks after its last REF, or after the restart of
the ages for its first REF. The window therefore holds when each late bank's
REF is on the pins within 8 x T_REFI / r - 3 cycles after the bank becomes
late.

Allowed settings
~~~~~~~~~~~~~~~~

The refresh registers must meet the limits below. The register table marks
the settings outside them as not allowed, and at those settings the block does
not keep the refresh window. In the limits T_RRD counts as at least 2, because
a REF never goes in the cycle right after an ACT or another REF.

1. After SRX no command may issue for T_XS cycles. Sixteen REFs then need
   T_RRD between any two and, with T_FAW not 0, T_FAW between each and the
   fourth after it, so the sixteenth is on the pins no earlier than
   T_XS + 15 x T_RRD cycles after SRX, and no earlier than
   T_XS + 3 x T_FAW + 3 x T_RRD. No schedule refreshes every bank in the
   window that starts at SRX unless the larger of the two is less than
   32 x T_REFI / r. At power-up and after every rate switch the block needs
   this limit at the rate in use after the SRX.
2. T_REFI / r at least T_RRD and at least T_FAW / 4, and 16 x T_REFI / r
   above T_RFC. With every place wanted by ACTs, the block refreshes each bank
   once it is late, 20 to 24 ticks after its last REF. These limits keep the
   sixteen REFs of that time to no more than 16 of the at least 19 places that
   T_RRD and the window give in it, and each bank is past T_RFC for at least
   3 x T_REFI / r cycles before it is due, in which it can take an ACT.

Within these limits the block meets the limit of the first item exactly. Every
bank is closed at SRX, so the late banks hold off every ACT from the end of
T_XS, and each of their REFs goes in the first cycle that T_RRD and the window
allow, in the order above.

The delay from a bank becoming late to its REF is that of the access whose row
is open, up to its PRE and T_RP, and of the REFs that go first, as bounded
above. An access activated before the bank became due keeps its row open for
at most the length of one access, and an access that has not activated adds
nothing, because it waits for the REF. The window therefore also needs the
longest access, with T_RP and the REFs that go first, to fit between the due
point and the end of the window. That is 16 x T_REFI / r - 2 cycles where
T_RFC ends within 12 ticks of the REF, and no less than 12 x T_REFI / r - 2
cycles at the longest T_RFC.

With random READ, WRITE and FILL requests over every bank, up to 200
outstanding and 4,000 requests in each of eight draws, the longest time between
two REFs of one bank was 486.9 ns of the 602.1 ns window at 850 MHz with
T_REFI 16, T_RFC 200, T_RRD 8 and T_RDLAT 31, and 519.8 ns at T_REFI 16 with the
largest timing registers (T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31). At
425 MHz with T_REFI 32 it was 950.2 ns and 1,044.3 ns of 1,204.2 ns at the same
two settings (run M4).

Initialisation and tag clear
----------------------------

After every controller reset the block brings the channel up at 850 MHz.

1. While ``rst_ctl_n`` is 0 and afterwards, cke is 0 and every phase carries a
   deselect. The ck_ctl mux returns to ck_ctl_hi.
2. The block loads its register shadows from the ring's register file as it
   stands when ``rst_ctl_n`` is released, and waits until the mux reports
   ck_ctl_hi. Every write whose last byte has reached the node before the
   release therefore applies from the first command, the T_XS wait of step 4
   and the first refresh interval included. If ``rst_ring_n`` is still 0, the
   block takes the default values at once. The ring sends its file when it
   leaves reset, so values that you program then can take effect during
   initialisation. To program registers before the tag clear, release
   ``rst_ring_n`` first and write them while ``rst_ctl_n`` is still 0.
3. It sets ``dfi_frequency`` to 0 and runs the DFI initialisation handshake,
   during which the PHY initialises the DRAM.
4. It raises cke with a deselect and waits T_XS cycles.
5. It runs the tag clear and then accepts requests.

STATUS.INIT_DONE rises when the T_XS wait of step 4 has ended and
STATUS.CLEAR_DONE when the tag clear has ended.

The DFI initialisation handshake has four phases. The block sets
``dfi_frequency`` no later than the cycle in which it raises
``dfi_init_start`` and holds it until the next handshake. The PHY raises
``dfi_init_complete`` when it is done. The block then lowers
``dfi_init_start``, and the PHY lowers ``dfi_init_complete``. While
``rst_ctl_n`` is 0 the block ignores ``dfi_init_complete``.

The tag clear issues one CLEAR access to every bank for each row from
CLEAR_FIRST to CLEAR_FIRST + CLEAR_ROWS - 1, counted modulo 16,384. A CLEAR
access opens the row, writes the three tag bursts and closes the row. It
writes byte 3 of every entry with zero, which leaves the entry invalid, clean
and of age 0, and writes the entry's other bytes with zero or leaves them as
they were. CLEAR_ROWS of 0
skips the clear. With the default full range the clear writes 786,432 tag
bursts, which takes at least that many cycles, 0.92 ms at 850 MHz. A CLEAR
access gives no response.

Self-refresh and rate switch
----------------------------

Writing CONTROL.RATE_LO with a value other than the rate in use starts a rate
switch, once the controller accepts requests. The switch runs as follows.

1. The block starts no new access and waits until every access has ended. It
   then refreshes every bank once as `Refresh`_ says, and waits until every
   bank is past T_RP and T_RFC.
2. It issues SRE, and STATUS.SELF_REFRESH becomes 1.
3. It moves the ck_ctl mux to the other PHY clock and waits until the mux
   reports the new input. No ck_ctl pulse is then shorter than half the
   850 MHz period. STATUS.RATE_LO shows the new rate from then on.
4. It sets ``dfi_frequency`` to the new rate and runs the DFI initialisation
   handshake. The DRAM stays in self-refresh.
5. It issues SRX, and STATUS.SELF_REFRESH returns to 0. It waits T_XS cycles
   and resumes.

To see that a switch has ended, poll STATUS until bit 2 equals the rate that
you wrote and bit 3 is 0.

The ck_ctl period changes only while cke is 0, which is in self-refresh or from
a controller reset to the end of its initialisation. The L3 ports keep working
during a switch. Requests are taken and queued, and responses already posted
are sent. After a controller reset the block runs at 850 MHz, and if
CONTROL.RATE_LO is 1 it switches to 425 MHz when the tag clear has ended.

The timing defaults hold at both rates, as `Timing defaults`_ explains.

Register ring
-------------

The ring carries packets of 4 bytes on consecutive ck_ring cycles, with
``ring_in_valid`` 1 on each byte and 0 for at least one cycle between packets.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Contents
   * - b0
     - bits 7:6 op, bits 5:2 node, bits 1:0 zero
   * - b1
     - register address
   * - b2
     - data bits 7:0
   * - b3
     - data bits 15:8

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - op
     - Packet
     - Data bytes
   * - 01
     - write request
     - the value to write
   * - 10
     - read request
     - any value
   * - 11
     - read response
     - the register's value
   * - 00
     - write acknowledge
     - as in the request

Every byte leaves on ``ring_out_data`` exactly one ck_ring cycle after it
arrived, with ``ring_out_valid`` equal to the ``ring_in_valid`` it arrived
with. A request whose node field equals ``ring_node_id`` is answered in place.
A write request updates the register when b3 arrives and leaves as a write
acknowledge, with op 00 and the other bytes unchanged. A read request leaves as
a read response, with op 11 and b2 and b3 replaced by the register's value.
Every other packet, including responses and acknowledges for this node,
passes unchanged.

Writes reach the controller's shadows through a handshake within about ten
ck_ring cycles. Program the timing registers while no request is outstanding,
for example before releasing ``rst_ctl_n``. A change under traffic has no
defined effect on accesses already started. CONTROL may be written at any
time.

Registers
---------

Registers are 16 bits wide. A field narrower than 16 bits keeps the low bits
of a write, and a read returns the stored bits with zeros above. Unmapped
addresses read as 0 and ignore writes, and writes to the read-only registers
are ignored. Every write addressed to the node is acknowledged, whatever its
address. Timing values are ck_ctl cycles unless the table says otherwise.
When the registers return to their reset values is given under `Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 8 14 9 7 11 51

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Effect
   * - 0x00
     - NODE_INFO
     - 15:0
     - RO
     - 0xDC00 + id
     - bits 15:8 read 0xDC, bits 7:4 read 0 and bits 3:0 read
       ``ring_node_id``
   * - 0x01
     - T_RCD
     - 5:0
     - RW
     - 7
     - least cycles from ACT to RD or WR of the same bank
   * - 0x02
     - T_RP
     - 5:0
     - RW
     - 13
     - least cycles from PRE to ACT or REF of the same bank, and from the
       last PRE to SRE
   * - 0x03
     - T_RAS
     - 6:0
     - RW
     - 23
     - least cycles from ACT to PRE of the same bank
   * - 0x04
     - T_RC
     - 6:0
     - RW
     - 35
     - least cycles from ACT to ACT of the same bank
   * - 0x05
     - T_WR
     - 5:0
     - RW
     - 11
     - write recovery. WR to PRE of the same bank is at least
       T_WRLAT + 1 + T_WR.
   * - 0x06
     - T_WTR
     - 4:0
     - RW
     - 2
     - write to read turnaround. WR to RD of any banks is at least
       T_WRLAT + 1 + T_WTR.
   * - 0x07
     - T_RRD
     - 3:0
     - RW
     - 3
     - least cycles from ACT or REF to ACT or REF of any two banks
   * - 0x08
     - T_RTP
     - 3:0
     - RW
     - 2
     - least cycles from RD to PRE of the same bank
   * - 0x09
     - T_RTW
     - 4:0
     - RW
     - 4
     - least cycles from RD to WR of any banks
   * - 0x0a
     - T_RDLAT
     - 4:0
     - RW
     - 9
     - exact cycles from a RD on the pins to its burst on ``dfi_rddata``, at
       least 1
   * - 0x0b
     - T_WRLAT
     - 4:0
     - RW
     - 5
     - exact cycles from a WR on the pins to its burst on ``dfi_wrdata``, at
       least 1
   * - 0x0c
     - T_RFC
     - 7:0
     - RW
     - 77
     - least cycles from REF to ACT of the same bank
   * - 0x0d
     - T_REFI
     - 11:0
     - RW
     - 414
     - 850 MHz cycles in one refresh tick. The settings of T_REFI, T_RFC,
       T_RRD, T_FAW and T_XS outside the limits of `Allowed settings`_ are
       not allowed.
   * - 0x0e
     - T_XS
     - 7:0
     - RW
     - 145
     - least cycles from SRX to any command
   * - 0x0f
     - CLEAR_FIRST
     - 13:0
     - RW
     - 0
     - first row of the tag clear
   * - 0x10
     - CLEAR_ROWS
     - 14:0
     - RW
     - 16384
     - rows of the tag clear in every bank, 0 for none
   * - 0x11
     - CONTROL
     - 1:0
     - RW
     - 0x0002
     - bit 0 RATE_LO selects 425 MHz when 1, and a change starts a rate
       switch. Bit 1 REFRESH_EN enables refresh.
   * - 0x12
     - STATUS
     - 3:0
     - RO
     - 0x0000
     - bit 0 INIT_DONE, bit 1 CLEAR_DONE, bit 2 RATE_LO in use, bit 3
       SELF_REFRESH
   * - 0x13
     - T_FAW
     - 5:0
     - RW
     - 0
     - least cycles from an ACT or REF to the fourth ACT or REF after it, 0
       for no window

STATUS is sampled from the controller and can lag it by a few ck_ring cycles.

Timing defaults
~~~~~~~~~~~~~~~

The DRAM timing defaults come from the die-stacked column of Table 1 ("Timing
parameters used for the simulations presented in this addendum") of the
Addendum to "Efficiently Enabling Conventional Block Sizes for Very Large
Die-stacked DRAM Caches". Each value is converted at 1.176 ns per cycle and
rounded up. The registers count ck_ctl cycles (T_REFI aside), so at 425 MHz
the same values give twice the time, and the defaults hold at both rates. The
425 MHz column gives the least values at that rate, converted at 2.352 ns.

Each default was compared with Table 1 and with the reset values of the RTL
(``DEF_*`` in ``rtl/dcc_pkg.sv``, loaded by ``rtl/dcc_ring.sv``). The register
widths, CLEAR_FIRST, CLEAR_ROWS and CONTROL were compared with the RTL as
well. All agree.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 12 26

   * - Parameter
     - Register
     - Table 1
     - 850 MHz
     - 425 MHz
     - Reset value
     - Agrees
   * - tRCD
     - T_RCD
     - 8 ns
     - 7
     - 4
     - 7
     - yes
   * - tCAS
     - T_RDLAT
     - 8 ns
     - 7 + 2
     - 4 + PHY
     - 9
     - yes, with 2 cycles of PHY latency
   * - tRP
     - T_RP
     - 15 ns
     - 13
     - 7
     - 13
     - yes
   * - tRAS
     - T_RAS
     - 26 ns
     - 23
     - 12
     - 23
     - yes
   * - tWR
     - T_WR
     - 12 ns
     - 11
     - 6
     - 11
     - yes
   * - tWTR
     - T_WTR
     - 2 ns
     - 2
     - 1
     - 2
     - yes
   * - tRC
     - T_RC
     - 40 ns
     - 35
     - 18
     - 35
     - yes, one cycle above the exact 34 at 850.0 MHz
   * - tRRD
     - T_RRD
     - 3 ns
     - 3
     - 2
     - 3
     - yes
   * - tFAW
     - T_FAW
     - n/a
     - 0
     - 0
     - 0
     - yes, the window is off until T_FAW is programmed

40 ns is 34.01 cycles of 1.176 ns and 17.01 cycles of 2.352 ns, which round up
to 35 and 18, but it is 34 and 17 cycles at 850.0 and 425.0 MHz. T_RC does not
bind at the defaults anyway, because T_RAS plus T_RP is 36. T_RDLAT is not a
least value but the PHY's read latency. At 425 MHz it must equal the PHY's
latency at that rate, which is 4 cycles of tCAS plus the PHY's own.

The remaining defaults are the specification's own assumptions, because Table
1 does not give them. Program the DRAM's and the PHY's own values in their
place.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 22

   * - Register
     - Assumption
     - 850 MHz
     - 425 MHz
     - Reset value
   * - T_RTP
     - 2 cycles (2.35 ns)
     - 2
     - 1
     - 2
   * - T_RTW
     - 4 cycles (4.70 ns) of bus turnaround
     - 4
     - 2
     - 4
   * - T_RDLAT
     - 2 cycles of PHY latency on top of tCAS
     - 9
     - PHY's
     - 9
   * - T_WRLAT
     - the PHY's write latency
     - 5
     - PHY's
     - 5
   * - T_RFC
     - 90 ns per-bank refresh
     - 77
     - 39
     - 77
   * - T_REFI
     - the usual 7.8 us interval over 16 banks, rounded down
     - 414
     - 414
     - 414
   * - T_XS
     - 170 ns
     - 145
     - 73
     - 145

T_REFI counts 850 MHz cycles at both rates, so its value does not change with
the rate.

Contention
----------

The table gives the outcome wherever requests can meet on one address or one
resource. Where it says that the order is free, any order is correct and a
check must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Requests to one set
     - They run one at a time in arrival order and their responses leave in
       that order. Each sees the tags and data that the earlier ones left.
   * - Requests to one line
     - As for one set. A READ after a WRITE returns the written line. Of two
       WRITEs the later one's line stays. A READ that arrives before the
       FILL that brings its line misses.
   * - A FILL that hits
     - Nothing is written and the answer is DONE. The cached line, which may
       be dirty, is kept.
   * - An allocation that evicts a line that a later request names
     - The later request misses. Its MISS or its own outcome leaves after the
       EVICT, because both are in one set.
   * - Requests to different sets of one bank
     - One access per bank is in flight at a time. Their order is free.
   * - Requests to different banks
     - They overlap. Their order and the order of their responses are free.
   * - Write buffer full
     - ``l3_req_ready`` stays 0 for the first beat of a WRITE or FILL until a
       line is free. A line is freed once its data has been read for the DRAM
       write, or once its access has ended without using it.
   * - Response buffer full
     - An access starts only with a free response line, held from its start
       until the L3 has taken the last beat of its response. Without one,
       requests wait in the queue. When the queue and the header FIFO are
       full, ``l3_req_ready`` falls. No request is lost.
   * - Response back-pressure
     - While ``l3_rsp_ready`` is 0, the offered beat waits and the buffers fill
       as above. Responses never wait for requests.
   * - Read and write on the column bus
     - Booked data reads keep their slots. Writes wait for a window. Once a
       write has waited 64 cycles from its access's last tag burst, no new
       access starts its tag reads until the accesses already started have
       issued their reads and writes, as `Throughput`_ states.
   * - Refresh and traffic
     - A due bank takes no new access until its REF has issued. Requests for
       it wait in the queue, and an access granted to it waits for the REF
       before its ACT. Requests for other banks go on.
   * - Self-refresh and rate switch
     - Requests are taken and queue up. Accesses already started finish, and
       every bank is refreshed once more, before SRE. No access starts until
       T_XS after SRX.
   * - Register write and traffic
     - CONTROL takes effect without disturbing accesses. Other registers are
       written while idle, as `Register ring`_ says.
   * - Tag clear and requests
     - No request is taken until the clear has ended.

Resets
------

Each clock domain has its own reset port, asserted asynchronously at any time.
Inside the block each reset is synchronised to its clock, for assertion and
release alike. Hold each reset port at 0 for at least 50 ns with every clock
running. While a reset port is 0 its outputs below are forced at once,
without waiting for a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset port at 0
     - Outputs forced
   * - ``rst_fab_n``
     - ``l3_req_ready`` 0, ``l3_rsp_valid`` 0
   * - ``rst_ctl_n``
     - ``dfi_wrdata_en_p0/p1`` 0, ``dfi_rddata_en_p0/p1`` 0,
       ``dfi_init_start`` 0, ``dfi_cke_p0/p1`` 0, ``dfi_cs_n_p0/p1`` 1
   * - ``rst_ring_n``
     - ``ring_out_valid`` 0

No port takes a transfer while the logic behind it is in reset. The table
gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_fab_n``
     - The request and response ports lose their framing. Requests whose
       last beat has not been taken, and requests whose headers have not yet
       reached the controller's queue, are dropped without a response. Requests
       already in the queue finish in DRAM, so a queued WRITE writes its own
       data. Their responses are discarded, except EVICT responses, which hold
       the only copy of a dirty line and are kept. The block then drains. As
       soon as ``rst_fab_n`` is released, the response descriptor FIFO is
       reset and the lines of discarded responses are freed. Every EVICT
       response that the L3 had not completely taken when the reset asserted
       is then sent whole, from its first beat. An EVICT response whose last
       beat the L3 took less than one ck_fab cycle before the reset asserted
       may be sent whole again as well. Between sets their order is free.
       Within a set they keep arrival order. Every other response that the L3 had not
       completely taken is discarded. EVICT responses of queued requests are
       sent as they are made. When every queued request has finished in DRAM,
       the header FIFO and the write-buffer lines are reset, with every
       write-buffer line free. ``l3_req_ready`` rises only after that and
       after the L3 has taken every kept EVICT response whole. The cache
       contents and the registers are kept.
   * - ``rst_ctl_n``
     - The controller restarts. Requests without a response are dropped, and
       their write-buffer and response lines are freed. The ck_fab side
       finishes a request whose first beat has been taken, by taking and
       discarding its second beat, and finishes a response whose first beat
       has been taken. Only then are the header FIFO, the response descriptor
       FIFO and the line state reset on both sides, and the controller takes
       no request from the header FIFO before that. A response that has not
       started when the reset asserts may still be sent whole or be dropped.
       ``l3_req_ready`` and ``l3_rsp_valid`` then stay 0 until the tag clear
       has ended. The block runs the sequence of
       `Initialisation and tag clear`_ at 850 MHz, which reloads the register
       shadows from the file as it stands at the release. Lines in the cleared rows are lost, dirty ones included. Rows
       outside the cleared range keep their entries, which a reset in the
       middle of an access may have left inconsistent with their data.
   * - ``rst_ring_n``
     - The ring node resets. Packets that pass it while it is in reset, or
       that the reset cuts, are lost, except that a write whose last byte
       arrives at one of the first two ck_ring edges after ``rst_ring_n``
       falls may still update the register, without an acknowledge. The
       register file keeps its contents.
       The controller ignores register updates while the ring is in reset.
       After the reset the node sends its whole file to the controller's
       shadows again, so reads afterwards return the values in use. Traffic
       on the L3 ports and the DFI continues.

The registers return to their defaults only when ``rst_ctl_n`` and
``rst_ring_n`` are both asserted. At power-up, hold both at 0 together for at
least five ck_ring cycles with the PHY clocks running. When ``rst_fab_n`` and
``rst_ctl_n`` are both asserted, every request and response is dropped, EVICTs
included.

After ``rst_ctl_n`` a request gets either its complete response before
``l3_req_ready`` rises again or none. After ``rst_fab_n`` the L3 receives the
kept EVICT responses before ``l3_req_ready`` rises. Their identifiers belong to
requests made before the reset. Take every response that arrives between the
reset and the rise of ``l3_req_ready`` as the write-back of a victim, whatever
its identifier, and write its line back. Only EVICT responses arrive in that
time. The same EVICT response can arrive both before and after the reset, and
both copies carry the same line.

You may present a request in the first ck_fab cycle after a reset port is
released. It is taken once ``l3_req_ready`` is 1. Ring bytes that arrive while
the node is in reset are dropped, including those of the first two ck_ring
cycles after ``rst_ring_n`` is released. The first byte taken is the one at the
third rising edge of ck_ring after the release, and a packet whose first byte
arrives then or later is handled normally. Bytes from that edge on are taken
whatever their place in a packet, so the rest of a packet that the release
cuts leaves the node as a packet of one to three bytes. The ring master must
discard such a packet.

Timing the testbench may rely on
--------------------------------

The controller moves at most one header into the queue every other ck_ctl
cycle. When the queue has free entries for a request and for the k headers
taken before it that have not yet reached the queue, the request's header
reaches the queue within 16 + 2 x k ck_ctl cycles after its last beat is
taken. A WRITE taken that long before ``rst_fab_n`` asserts is therefore
written to the DRAM, and one taken later may or may not be. Beyond this bound and the exact
latencies stated above, the cycle at which a request is served is not
specified.
