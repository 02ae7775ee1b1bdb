Piacenza-TXLS specification
===========================

Piacenza-TXLS is the transmit FLIT framer and lane striper of a PCIe 6.0 x16
root port. The link layer hands it TLP bytes and data-link bytes on flit_clk
(1.0 GHz). The block builds 256-byte FLITs with CRC and FEC, keeps every
sequenced FLIT in a replay buffer until the receive link layer acknowledges
it, and sends the FLIT stream over up to 16 SerDes lanes on lane_clk
(1.6 GHz, 40 bits per lane and cycle). It is hardened as one flat level,
``txls``, in ASAP7 with four fakeram7_256x256 replay macros and sixteen
fakeregfile_64x64 staging macros. The ports, registers and the outcome of
every collision seen at them are given in the interface specification
(doc/interface.rst).

The sizing parameter is the maximum lane count, MAX_LANES, which is 16
(accepted 8 to 16). At 8 the x16 width is illegal and throughput halves.

FLIT format
-----------

A FLIT is 256 bytes, numbered 0 to 255 in transmission order.

======== ======================================================
bytes    content
======== ======================================================
0-235    TLP area
236-241  data-link payload (DLP), flit_dlp_data byte k in byte 236 + k
242-249  CRC, bits 63:56 in byte 242 and bits 7:0 in byte 249
250-255  ECC, two parity bytes for each of three groups
======== ======================================================

Half-FLIT 0 is bytes 0 to 127 and half-FLIT 1 is bytes 128 to 255.

CRC
   64 bits over bytes 0 to 241. The polynomial is 0x42F0E1EBA9EA3693, the
   register starts at all ones, each byte enters most significant bit
   first, and the result is not inverted. Over the ASCII string
   ``123456789`` this CRC is 0x9D13A61C0E5B0FF5.

FEC
   Byte n belongs to group n mod 3, ECC bytes included. Each group is a
   Reed-Solomon code over GF(2^8) with field polynomial 0x11D, primitive
   element 0x02 and generator g(x) = (x + 1)(x + 0x02) = x^2 + 0x03 x + 0x02.
   The group's data bytes, taken in ascending byte order with the first as
   the highest power, form m(x). The remainder of m(x) x^2 divided by g(x)
   is p1 x + p0. p1 goes into the group's lower ECC byte and p0 into its
   higher one: group 0 has data bytes 0, 3, ..., 249 and parity in 252 and
   255, group 1 has 1, 4, ..., 247 and parity in 250 and 253, group 2 has
   2, 5, ..., 248 and parity in 251 and 254. Each group read in ascending
   byte order is then a codeword with roots 1 and 0x02.

Sequence number and DLP
   flit_dlp_data[9:0] (bits 9:0 of DLP bytes 0 and 1) is the FLIT sequence
   number. flit_dlp_data[15] marks an unsequenced FLIT (see below). The other
   DLP bits belong to the link layer (DLLP payload, acknowledgements) and
   pass unchanged.

IDLE FLIT
   The lane side sends an IDLE FLIT when no whole FLIT is ready at a FLIT
   boundary. It has zero in every TLP and DLP byte, so its sequence field is
   0 and its unsequenced flag is 0, and it carries the matching CRC and ECC::

      bytes 242-249  23 17 AC 72 0D 4A 7B 4F
      bytes 250-255  BD 22 2F 5B 08 7A

   An IDLE FLIT is never stored for replay and never counted as a payload
   FLIT. A receiver tells it from a payload FLIT by its content. A payload
   FLIT with every TLP and DLP byte zero would look the same, so the link
   layer never sends one (sequence number 0 with an all-zero TLP area is
   the only case, and a NOP TLP area with DLP bytes of zero carries no
   information).

Flit side
---------

Input and the dword packer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The TLP input takes one 128-byte beat per flit_clk cycle over
flit_tlp_valid and flit_tlp_ready. Byte j of a beat is flit_tlp_data[8j+7:8j]
and byte 0 comes first in the stream. The stream is made of dwords, and the
link layer fills unused dwords of a beat with NOP dwords (zero).

Sequenced FLITs take the stream in TLP areas of 236 bytes (59 dwords), so
without breaks FLIT k carries stream bytes 236k to 236k + 235 and starts at
one of 32 dword offsets within a beat. A beat with flit_tlp_end set ends a
burst: the TLP area that holds the beat's last byte is completed with zero
bytes, and the next beat starts a new TLP area at offset 0. If the beat's
last byte is also the area's last byte, nothing is added. The end flag lets
a link layer that has no more TLP data send its last request without waiting
for more traffic.

Each FLIT also takes one DLP transfer, in order. A sequenced FLIT needs a
complete TLP area and its DLP transfer. An unsequenced FLIT (flit_dlp_data[15]
set) takes no TLP bytes: its TLP area is zero, its sequence field is not
checked and is replaced by X, the number that the next sequenced FLIT will
get, its other DLP bits pass as given, it is not stored for
replay and it does not count toward the window. Its purpose is to carry
acknowledgements when the window is full or when the link layer has no TLP
data. TLP bytes already in the packer wait for the next sequenced FLIT.

The packer keeps a ring of two beat slots (64 dwords) behind a two-entry
skid buffer on the input. It emits one half-FLIT per cycle: half 0 takes 32
dwords from the ring and half 1 takes 27 dwords plus the DLP bytes. A half
is emitted only when its dwords are present or its area has been ended by
flit_tlp_end. Half 0 of a FLIT leaves only when half 1 can follow in the
next cycle, that is when the DLP transfer is at the head of its queue and,
for a sequenced FLIT, the window is open and the whole TLP area is in the
ring and the skid buffer or has been ended. The replay buffer therefore
always sees the two halves of a new FLIT in consecutive pipeline advances.
All pipeline stages advance together, when the last stage is taken or
empty.

Sequence check
~~~~~~~~~~~~~~

The expected sequence number starts at 0 after a flit-domain reset and
advances by 1 (modulo 1024) with every sequenced FLIT. A sequenced DLP
transfer whose number differs sets the sticky STATUS.SEQ_ERROR bit, and the
assembler writes the expected number into flit_dlp_data[9:0] before the CRC
is computed. FLIT rows, the replay window and the sequence numbers on the
wire therefore stay contiguous. The check and the advance of X happen when
half 1 is formed.

flit_dlp_full counts at the ports. The count T of sequenced transfers taken
(Replay buffer) advances at every rising flit_clk edge at which flit_dlp_valid
and flit_dlp_ready are both 1 for a sequenced transfer, so a transfer that
still waits in the skid buffer counts as taken. flit_dlp_full is a register,
loaded at each edge with (T - 1 - A) mod 1024 >= 128, where T already includes
a transfer taken at that edge. It is therefore 1 from the edge that takes the
128th unacknowledged sequenced transfer, and it rises only at an edge that
takes a sequenced transfer. The link layer holds an offered transfer until it
moves, so a sequenced transfer offered while flit_dlp_full is 0 is taken
before flit_dlp_full can rise, and a link layer that samples flit_dlp_full
after each edge never offers a 129th. flit_dlp_full may fall up to three
cycles after the ACK that opens the window arrives at the ports.

CRC and FEC pipeline
~~~~~~~~~~~~~~~~~~~~

One 1024-bit CRC engine serves both halves. For half 0 it computes
S0 = A^1024 x ones + M(d0), where M is the CRC of 128 bytes from a zero
register and A^1024 x ones is a constant. For half 1 the 114 covered bytes
(FLIT bytes 128 to 241) are moved to the end of the engine's 128-byte input
behind 14 zero bytes, which leaves M unchanged, and the CRC is
A^912 S0 + M(0^14, d1). Each group's parity is linear in the data, so the
FEC encoder adds the contribution of half 0, then that of half 1's TLP and
DLP bytes, then that of the CRC bytes. Both halves pass through the same
number of pipeline stages, so the halves leave in order, one per cycle, with
the CRC and ECC bytes in place.

Lane-order storage
~~~~~~~~~~~~~~~~~~

The replay buffer and the staging FIFO hold each half-FLIT in x16 lane order.
Bits [64m + 8i + 7 : 64m + 8i] of the stored 1024-bit word hold half-FLIT
byte m + 16i (m = 0 to 15, i = 0 to 7). Two-clock macro m holds 64-bit slice
m, which is lane m's eight bytes at x16. Replay macro j holds slices 4j to
4j + 3. This is a wiring permutation on the flit side.

Replay buffer
~~~~~~~~~~~~~

Sequence numbers are 10 bits, modulo 1024. The flit side keeps:

========= ===================================================== =======
name      meaning                                               reset
========= ===================================================== =======
acked A   last acknowledged sequence number (oldest is A + 1)   1023
newest N  last FLIT whose half 1 was written to the replay RAM  1023
next X    number that the next sequenced FLIT will carry        0
taken T   sequenced DLP transfers taken at the ports, modulo    0
          1024
========= ===================================================== =======

FLIT s is stored in rows {s[6:0], 0} and {s[6:0], 1}. A link layer that
follows flit_dlp_full (Sequence check) has at most 128 sequenced transfers
taken at the ports and unacknowledged, counting those still in the skid
buffer and the pipeline ((T - 1 - A) mod 1024 <= 128). The assembler forms
a sequenced FLIT only while fewer than 128 formed FLITs are unacknowledged,
so (X - 1 - A) mod 1024 <= 128 holds whatever the link layer does. Every
formed FLIT was taken first, so a sequenced transfer waits at the head of
the assembler only when the link layer offered it while flit_dlp_full was 1.
Every transfer behind it then waits too. While flit_dlp_full is 1,
unsequenced transfers still pass.

Rules, with ACK or NAK number S:

#. S is valid when (S - A) mod 1024 <= (N - A) mod 1024, that is from the
   oldest minus 1 to the newest. An invalid ACK or NAK is ignored and sets
   the sticky STATUS.ACKNAK_ERROR bit.
#. A valid ACK sets A to S. It makes progress when S differs from A. S = A
   releases nothing.
#. A valid NAK sets A to S and replays S + 1 to N. With S = N nothing is
   replayed. A NAK during a replay restarts it from S + 1.
#. A valid ACK during a replay moves A and lets the replay run on. FLITs at
   or below S may still be resent, and the receiver drops them as
   duplicates. No row can be overwritten meanwhile, because new FLITs wait
   while a replay is in progress.
#. The replay timer counts flit_clk cycles while a FLIT is outstanding
   ((N - A) mod 1024 > 0) and no replay is in progress. An ACK or NAK that
   makes progress, the start of every replay, and having nothing outstanding
   clear it. When it reaches REPLAY_TIMEOUT, A + 1 to N are replayed.
#. An ACK or NAK sampled at a flit_clk edge is judged in the cycle that
   follows that edge, against A and N as they stand at the start of that
   cycle. A FLIT whose half 1 is written in that cycle becomes N at its end.
#. A NAK and a timer expiry in one cycle: the NAK is taken. A progressing ACK
   and an expiry in one cycle: the ACK is taken and no replay starts.

Each cycle the replay RAMs do either one write of a new half-FLIT or one
replay read, never both. Replay read data returns one cycle after the read.
Every FIFO write, new or replayed, passes one register, so both kinds reach
the staging FIFO two cycles after they are issued and in issue order. A new
half 0 and every replay of a half 0 is issued only when the FIFO has room
for the whole FLIT, counting FLITs issued and not yet written. New FLITs
stall while a replay is in progress. STATUS.REPLAY_ACTIVE is 1 while a replay
is in progress.

These details complete the rules above:

* A replay runs to N as it stands while the replay proceeds, so a new FLIT
  whose half 0 was issued before the replay started is sent whole first
  and is included.
* A NAK whose judgement falls in the cycle of a replayed half-0 read takes
  effect after that FLIT's half 1, so the FIFO only ever receives whole
  FLITs.
* A NAK with S = N during a replay releases every FLIT and lets the replay
  finish. The receiver drops the duplicates.
* The timer expires when its count is at least REPLAY_TIMEOUT, so a value
  written below the running count expires at once.
* Unsequenced FLITs also wait while a replay runs and take FIFO room, but
  are never written to the replay RAMs. Rows are addressed by N + 1, not by
  the DLP bytes.

Staging FIFO
------------

The FIFO has 64 half-FLIT entries in sixteen 64x64 two-clock macros, written
on flit_clk and read on lane_clk. Entry {f[4:0], h} holds half h of FIFO
FLIT slot f. The pointers that cross count whole FLITs in one 6-bit reflected
Gray code over 64 counts (32 FLITs and a wrap), so exactly one bit changes
per step, the wrap included. The write pointer advances when half 1 of a FLIT
has been written. The read pointer advances when the last read of a FLIT's
half 1 has been issued. The write side sees the FIFO full when it holds 32
FLITs. The lane side sees only whole FLITs.

The write side's free count (fifo_free_flits) is registered and already
counts a half 1 written at the same edge. Either clear sets a drop state in
which every write is discarded. A half-0 write ends the drop state and is
stored.

The FIFO write (write_accept) is a register that is loaded one cycle ahead,
from the next values of the replay buffer's write request, its half and the
drop state, so that it can also open the macro write clocks (Macro clock
gates). It equals the write of release 1.2 in every cycle without a clear.
A clear asserts at once and cannot be foreseen, so it is left out of the
next value. A write that was decided before a clear asserted still reaches
the macros at the clear's first edge, in the slot under the old write
pointer. While a lane clear lasts, the half 0 of a FLIT that was already
issued still reaches entry 0. The pointers, the free count and the drop
state are those of release 1.2, and after a clear a slot is published only
once both its halves have been written again, so the lane side never reads
those entries and nothing changes at the ports. The lane side sees a FLIT as ready only when a whole FLIT waits
beyond the one that it is reading, and never while one of its clears is
asserted. On a flit-only clear the lane side clears its read pointer at the
last read of the FLIT that it is sending, or at once if it sends none, so at
most one FLIT is read after the clear is seen. Gray-step assertions on the
synchronized pointers are off while the receiving side is cleared, because
the pointers return to zero then.

Lane side
---------

Rounds and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~

At link width W, FLIT byte n goes to lane n mod W, in ascending n. The lane
side works in beats of 8 bytes per lane. A half-FLIT gives R = 16 / W rounds
of beats, and a FLIT gives 2R beats per lane. The read controller reads the
half-FLIT entry once per round, all sixteen macros at one address. IDLE
FLITs and SKP ordered sets are constants loaded into the transit register,
and no macro is read for them. In round
r, byte i of lane L's beat is half-FLIT byte n = L + W(8r + i), found in
macro n mod 16 at byte n div 16. Lane 0 picks among 31 sources over all
widths, lane 1 among 15, lanes 2 and 3 among 7, lanes 4 to 7 among 3 and
lanes 8 to 15 have one. Lanes at or above W send zero with lane_tx_idle set,
and their scramblers hold.

Gearbox
~~~~~~~

Each active lane turns 8-byte beats into 5-byte SerDes words with one
8-phase counter shared by all lanes. The gearbox outputs 5 bytes every cycle
and loads a beat in a cycle that starts with fewer than 5 bytes held, which
happens in phases 0, 1, 3, 4 and 6 (5 beats per 8 cycles). Byte j of a word
(j = 0 to 4, 0 first in time) is lane_tx_data[40L + 8j + 7 : 40L + 8j].

FLITs, IDLE FLITs and SKP ordered sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each FLIT boundary the lane side starts, in this order of priority: a SKP
ordered set if one is due, else the next FLIT from the FIFO if a whole one is
there, else an IDLE FLIT.

A unit counter counts 16-symbol units (two beats) of symbols other than SKP
symbols. All active lanes carry the same number of symbols, so one counter
serves them all. It adds R at the start of each FLIT or IDLE FLIT. When it has reached SKP_INTERVAL at a FLIT boundary, a SKP
ordered set of 16 symbols (two beats) goes out on every active lane and the
counter restarts from zero. A FLIT is R units per lane, so SKP ordered sets
start every ceil(SKP_INTERVAL / R) FLITs, that is every
ceil(SKP_INTERVAL / R) x 256 / W + 16 symbols on each lane. At x16 and the
reset value of 256 that is one SKP after every 256 FLITs. A SKP ordered set is
symbols 0 to 14 equal to 0x99 and symbol 15 equal to 0xE1. The interval in use is loaded from SKP_INTERVAL when the lanes become
active and when each SKP ordered set starts, so a new value sets the
spacing after the next SKP ordered set.

When the lanes become active after a lane-domain reset, the first symbol on
every active lane is the first symbol of a FLIT (from the FIFO or an IDLE
FLIT), its first beat is loaded in gearbox phase 0, and the unit counter is
zero. ACTIVE_WIDTH changes in the cycle in which the lanes leave idle.

Scrambler
~~~~~~~~~

Each lane scrambles every non-SKP symbol with its own 23-bit LFSR for the
polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Bits of a symbol are
taken least significant first. For each bit the key bit is s[22], the output
bit is the data bit XOR s[22], and then s becomes {s[21:0], 0} XOR
(s[22] ? 0x210125 : 0). SKP symbols are sent unscrambled and do not advance
the LFSR, so in each 40-bit word the LFSR advances by 8 bits for each
non-SKP symbol (0 to 5 symbols). A beat is either all SKP symbols or none,
so the RTL advances each LFSR by 64 bits per data beat and applies the key
in the gearbox stage. The seed of lane L is entry L mod 8 of
0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE,
0x1BB807. Every LFSR is loaded with its seed by a lane-domain reset and
starts with the first symbol after the lanes become active.

Latency
~~~~~~~

Every byte reaches the output register that drives lane_tx_data at most 8
lane_clk cycles after the edge at which the two-clock macro samples its read
address. Every lane has the same depth, so all lanes take their beats in the
same cycle and share one gearbox phase.

======================================================== ======
stage                                                    cycles
======================================================== ======
macro read into the read register                        1
transit register on the shared path                      1
crossbar into the gearbox's beat register                1
held in the beat, previous and word registers, worst     3
key and output register                                  1
total                                                    7
======================================================== ======

The crossbar itself is combinational between the transit register and the
beat register. Registers that load on an enable hold a byte for more than
one cycle, so a netlist shows 5 or 6 register stages on each path while the
cycle count follows from the gearbox schedule.

Registers and configuration crossings
-------------------------------------

The APB registers are in the interface specification. LINK_WIDTH and
SKP_INTERVAL go to the lane domain and REPLAY_TIMEOUT to the flit domain,
each by a toggle handshake with a qualified data bus that carries the
destination's whole configuration. The APB side starts a transfer after every accepted
write to a register that the destination uses, even with an unchanged
value, or when the destination asks for a resend, once no transfer to it is
outstanding. The data bus is loaded one apb_clk cycle before the toggle
changes, so it is stable for at least 11 ns before it is captured. The
destination captures the bus when the synchronized request toggle differs
from its own, and returns its toggle as the acknowledge.

While the synchronized APB reset is asserted, or while its own reset is,
the destination realigns its toggle to the request without capturing.

Each destination holds a resend request, a level that is set by its own
reset and cleared when a transfer lands. The APB side acts on the level, not
on a toggle, after its own reset as well, and ignores it for two apb_clk
cycles after a transfer completes. Every transfer carries the whole
configuration, so a duplicate does no harm.

The lane domain keeps every lane idle after its reset until the first
transfer lands, then applies LINK_WIDTH and holds it until its next reset.
SKP_INTERVAL takes effect at the next SKP ordered set (at the first transfer
after a reset, at once). REPLAY_TIMEOUT takes effect at once. STATUS returns
to the APB domain the same way: each source domain sends a new snapshot
whenever the previous one has been acknowledged. Both ends of the status
handshakes are reset by the APB reset alone. A lane or flit reset sends its
reset values as an ordinary snapshot.

Clears of STATUS.SEQ_ERROR and STATUS.ACKNAK_ERROR go to the flit domain by a
third toggle handshake of the same kind, with a 2-bit data bus. The APB side
collects the bits of accepted clears in a pending mask. Once no clear is
outstanding it loads the mask onto the bus, empties it, and toggles the
request one apb_clk cycle later, so bits written during a transfer wait for
the next one. The flit domain clears each bit that the bus sets in the cycle
in which it sees the request change, unless its own reset or the
synchronized APB reset is asserted, and returns the toggle as the
acknowledge. An error event in that cycle wins over the clear. The transfer
takes at most 3 apb_clk cycles from the access phase, and the status
snapshot that shows the cleared bits at most 8 more.

The APB side accepts a STATUS write when apb_pwdata has no bit set in the
unused positions [7:5] and [31:11], and then loads bits 10:9 into the
pending mask. ACTIVE_WIDTH [4:0] and REPLAY_ACTIVE [8] are ignored, so a
value read from STATUS can be written back (release 1.2). Any other STATUS
write completes with apb_pslverr and loads nothing. One term, the zero test
over the unused bits, gives both the error response and the load of the
mask. A read less than 14 apb_clk cycles after a STATUS write can still
show a cleared bit as 1, so a write-back of such a read clears again. The
interface specification gives the wait that a read-modify-write needs.

Clocking
--------

========= ========= ======= =============================================
clock     port      period  domain
========= ========= ======= =============================================
lane_clk  lane_clk  625 ps  FIFO read side, lane striper, lane outputs
flit_clk  flit_clk  1000 ps FLIT input, assembler, CRC, FEC, replay,
                            FIFO write side, ACK/NAK
apb_clk   apb_clk   10 ns   APB registers
scan_clk  scan_clk  10 ns   every domain in shift mode, the APB domain in
                            capture mode
========= ========= ======= =============================================

lane_clk, flit_clk and apb_clk are asynchronous to each other.

======= ========= ======= ====================================================
mode    test_mode scan_en clocks at the registers
======= ========= ======= ====================================================
func    0         0       lane_clk, flit_clk, apb_clk (scan_clk held low)
shift   1         1       scan_clk in every domain
capture 1         0       two lane_clk and two flit_clk pulses per capture
                          request, scan_clk in the APB domain
======= ========= ======= ====================================================

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has a clock controller at the root of its tree: a
fast-side clock gate, a shift-side clock gate and a clock OR, each a wrapped
kit cell (ICG and OR2). lane_clk and flit_clk run in every mode. The
controller's flip-flops are not scanned.

The shift side runs on scan_clk. test_mode passes a two-stage synchronizer
that clears at once when test_mode is 0, and so does the fast side's
off status. The shift enable register is set when both synchronized values
are 1 and cleared at once when test_mode is 0. The shift-side gate is enabled
by that register and scan_en.

The fast side runs on the free-running fast clock and synchronizes
test_mode, scan_en and the shift side's off status with two stages each.

* Entering functional mode: once test_mode reads 0 and the shift side reads
  off, the fast side waits a fixed time and then enables its gate. The wait
  is 16 lane_clk or 10 flit_clk cycles (10 ns), which is longer than the
  half scan_clk period in which the shift gate can still be passing a
  pulse.
* Leaving functional mode: when test_mode reads 1 the gate enable drops, and
  one cycle later the off status is set. The shift gate opens only after the
  shift side has seen that status through its synchronizer, at least two
  scan_clk cycles later.
* Capture: a capture request is a falling edge of scan_en while test_mode is
  1, seen through the synchronizer. After the same fixed wait the gate is
  enabled for exactly two fast cycles. scan_en changes half a scan_clk
  period after a rising scan_clk edge and the shift gate latches it while
  scan_clk is low, so the shift gate passes no pulse after the request.

The controller's own reset (Resets) acts only while the fast side reads
functional mode (test_mode 0 and the shift side off). It then opens the gate
at once and leaves a running functional clock running, so a domain reset
never stops that domain's clock, which its synchronous resets need. Outside
functional mode the reset does not act. A capture request is taken and given
its two pulses whatever the domain reset holds, and without a request every
state of the fast side leads to off. The shift side has no reset, so shift
mode gives scan_clk pulses with the reset low. A test pattern can therefore
hold a domain in reset through a capture.

The controller's two gates have their test enable tied to 0, because
scan_en on the fast gate would pass the fast clock in shift mode. A capture
request is taken only while the fast side is off, and test_mode falling
during the capture wait cancels it. test_mode rising during the functional
wait likewise ends that wait without opening the gate. Once the pulses have started both are given.

Both gates change their enable only while their own clock is low (the ICG
latch), and each side opens only after the other has closed, so neither
handover can give a glitch or a runt pulse. scan_en must stay low for at
least 40 ns per capture request, which covers the synchronizer, the wait and
the two pulses (at most 3 + 16 + 2 lane_clk cycles and 3 + 10 + 2 flit_clk
cycles), and must then be high for at least 4 cycles of the slower fast
clock before the next request. scan_clk must be held low while test_mode is
0.

The APB domain has a plain test clock mux selected by test_mode. In shift
mode the constraints hold lane_clk and flit_clk off the trees by case
analysis on the fast-side gate's enable pin.

Insertion delay is at most 380 ps from the clock port through the
controller to every register and macro clock pin in every mode, split as at
most 90 ps in the controller and 290 ps in the tree and the route from the
port. Skew is at most 60 ps within each domain. Each controller sits at the
middle of its domain's sink bounding box. The controllers and the top two
tree levels use SLVT cells.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 2.0 every clock pin of every RAM passes a clock gate, so that a
macro sees a clock edge only in a cycle in which it is read or written. The
gates sit in the RAM wrappers between the domain's tree and the macro pin.
Each gate has an enable register of its own, so that the layout can place
the register beside its gate. The register loads, one cycle ahead, the
value that the macro's access input will have in the next cycle, which the
controlling logic already computes as the next state of its own registers.

============== ===== ======== ============================ ========================
macro pin      gates clock    enable register loads        macro input it equals
============== ===== ======== ============================ ========================
staging rclk   16    lane_clk issue_read_next              re (issue_read)
staging wclk   16    flit_clk write_accept_next            we (write_accept)
replay clk     4     flit_clk ram_ce_next                  ce (ram_ce)
============== ===== ======== ============================ ========================

The registers are read_clock_enable and write_clock_enable in each
u_fifo.g_ram[m].u_ram, and clock_enable in each u_replay.g_ram[j].u_ram.
The gates are u_read_gate, u_write_gate and u_gate in the same wrappers.

issue_read_next is the value that loads issue_read in the read controller.
It is 1 when the next cycle issues a beat of a FIFO item, and 0 in a lane
reset. write_accept_next
is the FIFO write of the next cycle, formed from the next values of the
replay buffer's FIFO write request, its half and the drop state (Staging
FIFO). The same value loads write_accept, which drives we of all sixteen
macros and advances the write pointer. ram_ce_next is ram_ce formed from the
next values of every register behind it: new_ready, the valid and sequenced
tags of the FEC stage, replay_active, replay_second, new_owed, in_flight and
the FIFO's free count. All three are exact, so every enable register holds
the same value as the access input of its macro in every cycle, and the
replay path is unchanged cycle by cycle.

Each enable register is clocked by its domain's tree ahead of the gate, and
the gate's latch takes the enable while the clock is low. No enable comes from a port through logic,
because the gate's clock pin sees the edge before the macro does and the
launching register can arrive up to the skew limit later. The sign-off times
each enable as a clock-gating check at the gate's clock pin in func and
capture modes. In shift mode scan_en holds the test enable at 1, so the gate
passes every scan_clk edge, and the sign-off times the macro pins on scan_clk
as it times every other register behind a gate. The mode constraints are
those of release 1.2.

=========== ==================================================================
mode        edges at each macro clock pin
=========== ==================================================================
func        the domain clock's edges in the cycles of a read or write
shift       every scan_clk edge, as in release 1.2, with the macro's enable,
            address and data inputs following the registers that drive them
capture     the domain's capture pulses in which the gate's enable register
            holds 1: the shifted value at the first pulse and the value that
            the first pulse loaded at the second
=========== ==================================================================

The enable registers are scan flops, so a test pattern sets each macro's
clock in capture mode. A kit clock gate passes the clock when either its
enable or its test enable is 1, so the test enable can only force a macro
clock on. With the test enable tied low, a macro would be clocked in shift
mode wherever the shifting enable register happened to hold 1. The test
enable is therefore on scan_en, as for the other gates of the design, and
the macros see every shift edge as in release 1.2.

Each wrapper asserts that every rising edge at a macro clock pin comes with
its access input at 1 (we at wclk, re at rclk, ce at the replay clock). The
check is off while the test enable is high, because the gate then passes
every edge, and while the domain's reset is asserted, because an enable
register and the access input agree only from the first edge that loads
both, and that edge comes in reset. An enable that opens in more cycles than needed changes no
output, and this check is what makes the testbench fail on it.

Resets
------

lane_rst_n, flit_rst_n and apb_rst_n are active low and asserted
asynchronously at the ports. Each is synchronized in every domain that uses
it by a reset synchronizer that asserts at once and releases after two
edges of that domain's clock. Registers use synchronous resets. In test mode
the synchronizers pass the port reset straight to the registers, so a test
pattern sets each reset like any other input. Each clock controller has its
own synchronizer on its free-running clock, which test_mode does not bypass
and whose reset acts only in functional mode (Clock controllers).

============ ===================== ==========================================
reset        minimum length        clears
============ ===================== ==========================================
lane_rst_n   32 ns (52 lane_clk)   lane striper, FIFO read side, the FIFO
                                   (both sides), lane-side configuration
flit_rst_n   64 ns (64 flit_clk)   assembler, CRC, FEC, replay state, FIFO
                                   (both sides), flit-side configuration,
                                   sticky error bits
apb_rst_n    40 ns (4 apb_clk)     APB registers, clears not yet sent
============ ===================== ==========================================

No port accepts a transfer while the logic behind it is in reset:
flit_tlp_ready and flit_dlp_ready are 0, ACK and NAK inputs are ignored and
apb_pready is 0. A reset of each domain alone does this:

Lane domain
   The FIFO is cleared on both sides. The flit side keeps its replay state,
   holds FIFO writes while the clear lasts and then drops half-FLITs until
   the next half 0, so the FIFO restarts on a FLIT boundary. Sequenced FLITs
   lost with the FIFO are sent again by NAK or timeout, and unsequenced ones
   are lost, because they are never stored for replay. All lanes are idle
   until the configuration resend lands.

Flit domain
   The assembler, the pipeline and the replay state are cleared and the FIFO
   write side restarts at entry 0. The lane side takes no FLIT from the FIFO
   after the first lane_clk edge that follows the fall of flit_rst_n, and it
   sends whole every FLIT that it took up to that edge, from entries that the
   write side no longer changes. It then clears its read pointer after the
   last read and sends IDLE FLITs until the FIFO holds a whole FLIT again, so
   the FLIT framing on the lanes is kept. The first word of a FLIT reaches
   lane_tx_data at the sixth lane_clk edge after the edge that takes it, so
   the last FLIT starts less than 7 lane_clk cycles after the fall reaches
   the lane side. The constraints allow the fall 1 ns (1.6 cycles) to get
   there, so the bound at the port is 9 lane_clk cycles. At x16 that is up
   to three FLITs after the one on the lanes at the fall. The
   minimum length covers a whole FLIT at x1 (51.2 lane_clk cycles) plus the
   synchronizers and the pipeline.

APB domain
   The registers return to their reset values. The copies applied in the
   other domains stay as they are. A resend that a domain is still waiting
   for is completed after the APB reset, with the reset values.

Scan and test
-------------

Full scan uses the ASAP7 SDFH flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. There are 32 chains
on scan_in[31:0] and scan_out[31:0], each inside one domain, shared out in
proportion to the domains' flop counts. Each chain's input and output are
gated with scan_en, so the scan ports are constant in func and capture
modes. scan_en drives every SE pin and every clock gate's test enable through
a buffer tree. No chain ends on a synchronizer's first stage.

Size
----

The first synthesis of the full design at the slow corner gave 70,660 cells
with 16,436 registers, 11,040 um2 of cells and 14,677 um2 of macros. MAX_LANES
stays 16, the top of its range and the value nearest to the planned size.
The synthesized count is reported against the planned size of about 82,000
cells, and the frozen RTL gives 70,494. The size setting of the sign-off
limits (164,000) is a ceiling at twice the planned size, not a second plan.
A second synthesis that keeps the units as hierarchy gives the split below
(69,290 cells in all, macros included in the area).

===================== ======= ==========
unit                  cells   area (um2)
===================== ======= ==========
lane_striper          22,007  3,513
flit_assembler        18,370  2,759
crc64_gen             15,967  2,510
replay_buffer         5,638   11,881
fec_encoder           4,090   697
staging_fifo          2,312   4,050
apb_regs              616     89
clock_controller x 2  205     29
top and clock mux     85
===================== ======= ==========

The CRC engine shares nibble-grouped partial sums between the 64 XOR trees,
which took it from 20,600 to 14,600 cells in a trial synthesis of the unit.

Floorplan
---------

The core is sized from the first synthesis for 56% starting utilization, cells
and macros over the core: 25,717 / 0.56 = 45,923 um2, so with a 3:1 outline
the core is 371 x 124 um. Snapped to rows and sites it is 372.87 x 123.93 um,
inside a die of 376.92 x 128.30 um, and the placed DEF reads 56.2%.

The four replay RAMs (33.25 x 84 um, all pins on the west edge) sit on the
south edge of the west half as two mirrored pairs. The left macro of each
pair is mirrored, so both pin edges face a 12 um channel, which a soft
blockage keeps for the 2 x 523 macro wires and the repair buffers. The group
is 4 x 33.25 + 2 x 12 + 4 = 161 um wide.

The east half (186.4 um) holds the sixteen lane pin groups, each 11.65 um
wide. The sixteen staging RAMs (8.36 x 28 um) sit on the south edge below
them, macro m under lane m, mirrored in pairs whose pin edges share a
channel of two row halos (4 um). A pair is 2 x 8.36 + 4 = 20.72 um wide,
which fits under its two lane slots (23.3 um). Every macro keeps a 2 um ring
free of cells.

The APB and scan pins (146) enter the south edge in the gap between the two
macro groups. The north edge carries the FLIT input (1,027 pins), the DLP
and ACK/NAK groups, the clock and reset pins, and the sixteen lane groups of
41 pins, 1,750 pins in all. They alternate between M5 and M7, which gives
about 0.17 um between neighbours in the west half and 0.28 um in the lane
slots, twice that on one layer.

The FLIT input registers and the assembler are placed under the west half of
the north edge, CRC and FEC fill the band above the replay RAMs, the FIFO
write logic runs along the top of the staging RAMs, and lanes 8 to 15 sit
under their own pins. Each clock controller is moved to the middle of its
domain's sink bounding box after global placement. Signals route on M2 to M7, M1 carrying
only the cells' pins and rails, and the power grid has its main straps on M8
and M9.

Replay protocol models
----------------------

Two Murphi models check the replay rules (formal/, ``make model``): one of
the messages between two ends over channels that drop and corrupt FLITs,
with ACKs carried in DLP bytes, and one of the flit side's replay pipeline
cycle by cycle. Their sizes, run times and what they leave out are in
formal/README.rst, and every decision and counterexample with its event
sequence is in formal/findings.rst. The pipeline model found no fault with
the rules above.

The link model found that a replayed FLIT carries the ACK or NAK field that
was current when the FLIT was first made. Once a newer field has reached the
far end in an unsequenced FLIT, the stale one can come back outside the
window, which sets ACKNAK_ERROR during ordinary recovery, or, when it is at
least 896 FLITs old, back inside the window, where it releases a FLIT that
the far end never received. The checked model removes both with a horizon
rule: an unsequenced FLIT carries the sender's X in bits 9:0, and the far end
takes the field of a sequenced FLIT k only when (k - H) mod 1024 < 512, H
being the last X that it received. Sending ACKs only in unsequenced FLITs
also passes. The assembler writes X into every unsequenced FLIT, so the
block's side of the rule is built, and the far end's side belongs to the
receiving port. Without unsequenced FLITs two ends with full windows deadlock
(18 events), which the unsequenced FLITs of this specification remove.

Power grid
----------

The block is fed from an area array of power bumps on M9 and reaches the
cells through straps on M5 to M8. VDD and VSS straps run in adjacent pairs,
and the pitch below is that of a pair.

====== ========== =========== ========== ==========================
layer  direction  width (um)  pitch (um) use
====== ========== =========== ========== ==========================
M1, M2 horizontal 0.018       0.54       cell rails along the rows
M5     vertical   0.12        5.4        over the logic
M6     horizontal 0.288       10.8       over the logic and the replay RAMs
M7     vertical   0.288       10.8       over the logic and the replay RAMs
M8     horizontal 1.6         5.4        whole core
M9     vertical   1.6         5.4        whole core, block pins
====== ========== =========== ========== ==========================

Each M2 rail, tied to its M1 rail, meets an M5 strap of its own net every
5.4 um through a stack of V2 to V4. Most of the drop below M8 lies in the
rails, these stacks and the M5 segments, so M5 is the densest strap layer
over the logic. M6 and M7 have half its density. M6 is kept sparse because
the horizontal layers are the crowded ones (with rails alone, global routing
of the placed design asks for 61% of M6 against 30% of M5 and M7), and M7
needs no more because M8 crosses it every 5.4 um. M8 and M9 carry no signals
and are 59% metal. The via arrays between M6 and M7 use a cut pitch
of 0.322 by 0.078 um and those between M8 and M9 one of 0.114 um, which the
kit's cut spacing needs.

The core grid stops 2 um (the row halo) short of every macro, so the pin
channels between the RAMs carry no straps. Both RAMs have their supply pins as
M4 bars across their full width. Over each replay RAM, M5 straps at a 2.7 um
pitch join the bars to the core's M6, which passes over the macro. A staging
RAM draws its 3 mW on 8.36 x 28 um, about 13 W/mm2 or five times the density
of the logic, so each carries its own mesh of M5 at 1.35 um and M6 and M7 at
2.7 um (all pair pitches) up to the core's M8.

The straps cost the signal router the tracks below. The first figure counts
the tracks under a strap pair and its spacing over the logic. The second is
the loss of global-routing resource over the whole core against a grid of
rails alone, on the same placement, macro meshes and via stacks included.

====== ====================== ==========================
layer  tracks lost over logic resource lost at global route
====== ====================== ==========================
M3     0                      3.4%
M4     0                      3.6%
M5     10 of 112 (8.9%)       12.9%
M6     13 of 169 (7.9%)       8.5%
M7     13 of 169 (7.9%)       8.7%
====== ====================== ==========================

Bumps
~~~~~

The block is fed from an area array of fine-pitch micro-bumps. Each rail has
a bump every 40 um in x and y. The bumps stand in rows 40 um apart, VDD and
VSS alternating every 20 um along a row, so that each row carries both rails.
The southern row runs along the middle of the staging RAMs (y = 16.16 um), and
the array is placed so that a VDD bump sits over the easternmost staging RAM
(x = 369.45 um). Each bump has a pad of 12 um across, whose via array shorts
every M9 strap of its rail that it covers. The sign-off configuration holds
this as feed points every 1.6 um along each such strap under the pad. That
gives 30 VDD bumps with 333 feed points and 27 VSS bumps with 300.

The points are generated from the routed DEF by flow/bumps.py (``make
bumps``) into signoff/txls.bumps.toml, and ``make check-bumps`` fails when
they no longer match the final layout's straps.

Power and drop
~~~~~~~~~~~~~~

The sign-off counts the power of a zero-delay simulation of the final netlist
on the testbench's workload run, over its sustained x16 part from 2,000 to
6,500 ns, at SS. Each macro counts its Liberty power plus the specification's
figure (12 mW for a replay RAM, 3 mW for a staging RAM). The Liberty views of
both RAMs charge 2.69 pJ for every clock cycle on each clock pin, so a staging
RAM, clocked by lane_clk and flit_clk, draws 7.0 mW of its own and 10.3 mW in
all, and a replay RAM 14.8 mW. These rest on abstract macro models, so every
power and drop figure here is an estimate.
This count is stricter than the specification's 96 mW of macro power (four
replay RAMs at 12 mW and sixteen staging RAMs at 3 mW), whose figure already
stands for a RAM's whole power. The grid is designed for and meets the larger
count.

======================== ==============
part                     SS, 0.63 V
======================== ==============
cells                    84.6 mW
macros                   222.9 mW
total                    307.4 mW
======================== ==============

The sixteen staging RAMs then draw about 165 mW in a strip of 184 x 28 um
along the south edge, about 32 W/mm2, and the worst drop of each rail lies on
them or on the clock buffers beside them. The spreading from a bump to the
RAMs runs in M8, which is only 0.4 ohm per square, so the drop follows the
distance from each RAM to the nearest bump of each rail. The bump map was
chosen with the sign-off's own IR check on the flow-2 layout
(runs/signoff-2.rst). Two more tries are left out of the table: 40 um rows
with one point per strap (4.42% and 6.25%) and the eastern bump given to VSS
with a 17.7 um pad (3.10% and 2.30%).

============================================== ========= =========
bump map                                       VDD       VSS
============================================== ========= =========
50 um, staggered rails, one point per strap    5.17%     6.91%
50 um, rails in rows, one point per strap      5.17%     2.87%
50 um, staggered rails, 17.7 um pad            3.76%     4.93%
50 um, rails in rows, 17.7 um pad              3.76%     2.29%
as above, VDD bump over the eastern RAM        2.50%     3.07%
45 um, rows, 17.7 um pad, eastern VDD bump     2.33%     2.69%
40 um, rows, 17.7 um pad, eastern VDD bump     2.19%     2.22%
45 um, rows, 11.2 um pad, eastern VDD bump     2.92%     3.32%
50 um, rows, 12.5 um pad, eastern VDD bump     3.01%     3.38%
45 um, rows, 13.5 um pad, eastern VDD bump     2.67%     3.21%
40 um, rows, 12 um pad, eastern VDD bump       2.64%     2.53%
============================================== ========= =========

A staggered array leaves the RAM row with bumps of one rail only, and a single
feed point per strap overstates the drop under a pad. The 17.7 um pads do not
fit between neighbours 20 or 22.5 um apart, because a pad must stay at about
0.6 of the bump pitch, so the later rows size the pad to the pitch. Of the arrays tried with a pad sized to the pitch, the 40 um one is the only one that meets 3% on both rails, with a
reserve of 0.36% for ECOs. With the specification's macro power alone
(96 mW) the router's own analysis gave 2.15% for the 50 um staggered array
on the placed design, so the finer pitch is the cost of the Liberty clock power that the
sign-off adds.

Static IR drop is signed off at SS, where the targets hold and where the fixed
macro power draws the most current. The block is one flat level, so the whole
3% of each rail (18.9 mV) is its own.

Engineering changes
-------------------

Release 1.0 is the layout that commit 333ff18 builds. Later changes go in as
ECOs on its routed database, so that the outline, the pins, the power grid
and the places of the released cells stay as they were. The RTL and the flow
scripts of release 1.0 stay in the checkout and rebuild its layout, and the
ECO starts only from a rebuilt final DEF whose SHA-256 equals the one that
the sign-off of release 1.0 recorded (``make eco-release``). The RTL and test
changes of an ECO are patches in eco/, which the build applies to a copy of
the sources under build/eco/src.

Release 1.1
~~~~~~~~~~~

Release 1.1 makes STATUS.SEQ_ERROR and STATUS.ACKNAK_ERROR write-one-to-clear
(Registers and configuration crossings, and the interface specification).
Its ECO runs in these steps (eco/eco.mk):

1. The changed RTL is synthesized with the script of release 1.0.
2. eco/netlist_diff.py compares the new netlist with the released one. Its
   points are the data inputs of registers, macros and clock gates, and the
   output ports, with registers matched by name. A point is unchanged only
   where a proof says so: a sweep of all points proves most, and a SAT solver
   takes the rest one by one. The new logic of each changed point and each
   new register is copied from the new netlist up to the released nets that
   the solver proves equal to its inputs, and released cells that then reach
   no point are removed. The result is written as eco/txls-1.1.netpatch,
   which ``make eco-netpatch-check`` compares with the build's own.
3. eco/apply.tcl applies the patch to a copy of the released database. Each
   new cell starts at the middle of the cells that it joins and is legalized
   into free sites with every released cell locked, and the stage stops if a
   released cell moves. A new flop takes its clock from the leaf net of the
   nearest register of its clock without a clock gate, and scan_en from the
   nearest scan flop, and enters the nearest chain of its domain, never as the
   chain's last flop. The spare cells follow. Only the nets whose pins changed
   lose their wires, and the router joins them again.
4. The timing and hold ECO rounds of release 1.0 (flow/eco.tcl) run on the
   result with every cell of their start database held in size and place, so
   that a repair can only add buffers.

The change adds eleven registers: six in the APB domain (the clear sender's
pending mask, data bus, request and launch), one in the flit domain (the
clear receiver's acknowledge) and the two stages of each of the two new
synchronizers. All eleven are scan flops. Unlike the synchronizers of release
1.0, the new synchronizer stages are scanned, and none of them ends a chain.
The chains stay 32, each in one domain.

Spare cells
~~~~~~~~~~~

Release 1.1 adds spare cells for later metal-only fixes (eco/spares.tcl).
Cluster centres are chosen on a grid of the placeable rows, outside the
macros, so that every point of the core lies within 50 um of a cluster less
the legalizer's spread. Each cluster holds the mix below, RVT throughout,
with every input tied low through one TIELO of its own and every output
open. The spare cells and their tie nets are held from repair (dont_touch).

========== ============================================ =====
kind       cells                                        count
========== ============================================ =====
inverters  INVx2, INVx4                                 8, 4
buffers    BUFx2, BUFx6f, BUFx12f                       6, 4, 2
NAND       NAND2x1, NAND2x2, NAND3x1                    8, 6, 4
NOR        NOR2x1, NOR2x2, NOR3x1                       8, 6, 4
AND, OR    AND2x2, OR2x2                                4, 4
AOI, OAI   AOI21x1, AOI22x1, OAI21x1, OAI22x1           4, 6, 4, 6
XOR        XOR2x2, XNOR2x2                              4, 4
mux        AO22x1 (the kit has no mux cell)             6
flops      SDFHx1 for each clock domain near the centre 2
========== ============================================ =====

A spare flop has D, SI and SE tied low and takes its clock from the leaf net
of a register of its domain near the centre, one without a clock gate above
it where such a register lies within 20 um of the nearest. The flop is placed
beside that register rather than in the cluster, so its clock branch is as
short as the register's own. Hung on the leaf from the cluster itself, up to
50 um away, the branch took the leaf's slew to 75 ps against the limit of
60 ps and widened the skew at the port registers. A metal fix that uses the
flop then needs no new clock wire and no rebalanced tree, since its pin load
is already in the signed-off tree, and with D tied low it never toggles. A
flop on a gated leaf runs only while that gate is open, which suits a fix in
the same pipeline; another fix moves its CLK pin to an ungated leaf.

The spare cells are counted in the figures of the layout (logic cells, SLVT
share, area and power), not in the synthesized count. ``make check-spares``
holds the final layout to the 50 um reach, the mix, the tie-offs and a share
of 1 to 2% of the logic cell area.

Release 1.2
~~~~~~~~~~~

Release 1.2 lets firmware clear the error bits by writing back a value read
from STATUS, which in release 1.1 failed whenever ACTIVE_WIDTH or
REPLAY_ACTIVE was set. A STATUS write now ignores those read-only fields,
and only a bit set in the unused positions makes it fail (Registers and
configuration crossings, and the interface specification). Reads,
latencies, the clear handshake and the reset outcomes are those of release
1.1. In the RTL the change is the zero test over apb_pwdata in the APB
domain's write check, which now covers bits [7:5] and [31:11] instead of
every bit but [10:9]. The RTL and test changes are patches applied after
those of release 1.1 (eco/rtl-1.2.patch, eco/model-1.2.patch and
eco/bench-1.2.patch, built by ``make eco2-src``).

Release 1.2 is a metal-only change on the layout of release 1.1, whose base
layers are taken as taped out. Every cell and fill cell keeps its master and
place, and the new logic is made from spare cells of release 1.1 alone
(eco/txls-1.2.fix). The change is the STATUS term of the write check in the
APB domain, which feeds both apb_pslverr and the clear mask. Gate eco_087173
(OA331) forms the write error of the four registers, and its pin A3 carried
the OR of pwdata bits 15:11, 8 and 7:0 for STATUS. A3 is moved to the OR of
bits 15:11 and 7:5, made by two NOR2 and one NAND2 of spare cluster 1 from
released nets (bits 15:12 from _087994_, 7:6 from _087952_, and the input
buffers of bits 11 and 5). Gate eco_087172, which drove A3, stays in place
with its inputs and loses its load.

The masks that the fix may change are M1, V1, M2, V2 and M3, chosen before
the fix is routed. These are the lowest layers that reach the pins that the
fix uses: every such pin is on M1 and is reached through V1, and a route of a
few micrometres between the spare cluster and the APB logic takes both
directions, M2 and M3. V3 to V9, M4 to M9 and the pad layer stay as taped out.
A pin that leaves a routed net is cut off by removing its own branch on those
layers, from the pin up to the first junction, other pin or layer outside the
set, so a tie net loses only the vias and stubs of the freed spare inputs. The
fix's nets are then routed alone on M2 and M3, with every other net held as
it is, and their wires are spliced into the patched DEF.

The fix is built in these steps (eco/eco2.mk):

1. The final DEF of release 1.1 is rebuilt from committed files and must have
   the SHA-256 that a clean rebuild of commit 74699f1 gave
   (``make eco2-release``).
2. eco/spare_fix.py applies eco/txls-1.2.fix to a copy of that DEF. Each
   freed spare input leaves the tie net, and eco_087173/A3 leaves
   eco_030917. A freed pin's own branch is removed on the allowed layers, up
   to the first junction or other pin. A wire that ends on a kept via above
   the set is cut back to a stub of one track pitch, so that the via's M3
   pad keeps its minimum area.
3. eco/route_fix.tcl routes the seven nets that need new wires in a scratch
   copy of the design. Every other net's wires become fixed special wiring,
   so the router can only add wires, and only on M2 and M3. A released net
   that gains a pin is joined from its new pin to its nearest old pin. The
   router's wires of those nets are then added to the patched DEF, and the
   router's own rule check must find nothing in the fix's window.
4. The fixed DEF is read into the flow's database for the final report, the
   timing of every mode and the GDS. The fixed netlist must equal the
   reference netlist of the sign-off's equivalence check at every point
   (``make eco2-fix-check``).

The spares are NOR2 spare_1_nor_4 (bits 15:11), NOR2 spare_1_nor_2 (bits
7:5) and NAND2 spare_1_nand_7, on the west side of cluster 1, about 14 um
from eco_087173. In the middle of the cluster the tie net's wires run over
the spare inputs, and the router found no way into several of them
(runs/eco-2.rst). The fix changes nine nets: the tie net and
eco_030917, which are only cut, four released nets that gain a branch, and
three new nets. Their new wires are 147 um long on M2 and M3.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a full-layer revision of release 1.2 that draws less power. It
is a drop-in replacement for release 1.2: ports, pins, pin order, outline,
bump map and power grid are those of release 1.2, and so are the mean clock
arrivals at the port registers that the chip closed its paths against.
Placement, the clock trees below the port registers' arrival, routing and the
spare cells are built anew. The RTL of release 2.0 is the RTL of release 1.2
with the macro clock gates (Macro clock gates) and two changes at the ports.
flit_dlp_full counts each sequenced transfer from the edge that takes it
(Sequence check), and a capture request gets its two pulses whatever the
domain resets hold (Clock controllers). The sources of release 1.0 stand
unchanged in releases/1.0, from which the layouts of releases 1.0, 1.1 and 1.2
are rebuilt and held to their final DEF checksums.

The layout starts from the floorplan of release 1.2. The die and core are
given explicitly (376.926 x 128.296 um and 2.052, 2.160 to 374.922, 126.090
um), because the flow's own sizing from utilization would follow the new
netlist. The pins, the macro places and the power grid come from the same
scripts as in release 1.2, and the sign-off's frozen check holds ports, pins,
pin order, outline and the power-only layers V7, M8, V8, M9, V9 and the pads
to the final DEF of release 1.2. Each macro clock gate is placed at the top
edge of its macro above the clock pin, with its enable register beside it,
after global placement. Spare cells are added as in release 1.1 (Spare
cells), after the clock tree and before routing.

Power budget
^^^^^^^^^^^^

Power is counted as the sign-off counts it (Power and drop). A macro clock
pin costs 2.69 pJ for every edge, so a clock pin that toggles in every cycle
costs 4.3 mW at lane_clk and 2.69 mW at flit_clk. Release 1.2 clocks every
macro pin in every cycle: 68.9 mW on the staging read clocks, 43.0 mW on the
staging write clocks and 10.8 mW on the replay RAMs.

A read round supplies 8 bytes per active lane and the lanes take 5 bytes per
lane_clk cycle, so a round is needed in 10 of 16 cycles at every width from
x2 to x16, and slightly fewer with SKP ordered sets. At x1 a round reads half
of the macros. The staging write clocks and the replay RAM clocks follow the
FLIT rate, which halves with each halving of the width. The saving of the
macro clock gates is therefore:

======= ============= ============== =========== ============
width   staging read  staging write  replay      all
======= ============= ============== =========== ============
x16     25.8 mW       0.2 mW         0.0 mW      26.0 mW
x8      25.8 mW       21.5 mW        5.4 mW      52.7 mW
x4      25.8 mW       32.3 mW        8.1 mW      66.2 mW
x2      25.8 mW       37.6 mW        9.5 mW      72.9 mW
x1      47.4 mW       40.3 mW        10.1 mW     97.8 mW
======= ============= ============== =========== ============

The x16 figures assume that the flit side writes in nearly every cycle, as
the sustained workload does. With the FLIT input stalled the staging RAMs are
neither written nor read, since IDLE FLITs are made on the lane side, and
the whole 122.7 mW of macro clock power is saved.

The cells must give at least 8 mW more, net of the 36 gates and 37 enable
registers, so that release 2.0 reaches 306.9 - 26.0 - 8.0 = 272.9 mW at x16,
about 3 mW under the goal of 276 mW (10% below release 1.2). The cells of
release 1.2 draw 84.1 mW on the sign-off's window (runs/power-1.rst): clock
buffers 10.7 mW, register clock pins 13.5 mW, register data 13.4 mW, logic
buffers and inverters 25.0 mW and logic gates 21.2 mW, with only 0.75 mW of
cell leakage. The cells' part therefore comes from the clock tree and from
size recovery on the logic, not from leakage.

Recovery rules
^^^^^^^^^^^^^^

Threshold and size recovery leaves every path with at least 4% of its period
in setup slack at SS (25 ps on lane_clk, 40 ps on flit_clk), and never takes
a path below that margin. Hold stays met at FF. The SLVT share of the logic
cells stays at or below that of release 1.2 (6.8%). The port registers and
the cells that drive or take a port are left out of recovery, because a
change there moves the port arcs and pin capacitances that the chip has
closed against.

The mean clock arrival at each fast domain's port registers stays within 10
ps of release 1.2's at SS and FF in func and capture, because the port
budgets are referenced to it. Insertion delay stays at most 380 ps and skew
at most 60 ps through the macro clock gates.
