Piacenza-TXLS interface
=======================

This is what the block shows at its ports and registers. Internal rules
that the ports depend on (FLIT format, striping, scrambling, replay) are in
the specification (doc/plan.rst). Byte j of a bus is bits [8j+7:8j].

Ports
-----

North edge, west to east:

======================== === ========= =============================================
port                     dir clock     function
======================== === ========= =============================================
flit_tlp_data[1023:0]    in  flit_clk  128 TLP bytes, byte 0 first in the stream
flit_tlp_valid           in  flit_clk  beat offered
flit_tlp_end             in  flit_clk  beat ends a burst, its TLP area is padded
flit_tlp_ready           out flit_clk  beat taken when valid and ready are 1
flit_dlp_data[47:0]      in  flit_clk  DLP bytes 236 to 241, [9:0] sequence,
                                       [15] unsequenced
flit_dlp_valid           in  flit_clk  DLP transfer offered
flit_dlp_ready           out flit_clk  DLP transfer taken when valid and ready are 1
flit_dlp_full            out flit_clk  128 sequenced transfers are unacknowledged
flit_clk                 in            1.0 GHz
flit_rst_n               in            flit domain reset, active low, asynchronous
ack_valid                in  flit_clk  ACK or NAK from the receive link layer
ack_nak                  in  flit_clk  1 for NAK, 0 for ACK
ack_seq[9:0]             in  flit_clk  sequence number S
lane_rst_n               in            lane domain reset, active low, asynchronous
lane_clk                 in            1.6 GHz
lane_tx_data[40L+39:40L] out lane_clk  SerDes word of lane L, byte 0 first
lane_tx_idle[L]          out lane_clk  lane L is idle, its word is zero
======================== === ========= =============================================

The lane ports run from lane 0 at the west end of the east half to lane 15,
each lane's 40 data bits followed by its idle bit.

South edge:

================= === ========= ============================================
port              dir clock     function
================= === ========= ============================================
apb_clk           in            100 MHz
apb_rst_n         in            APB domain reset, active low, asynchronous
apb_psel          in  apb_clk   APB select
apb_penable       in  apb_clk   APB access phase
apb_pwrite        in  apb_clk   1 for write
apb_paddr[7:0]    in  apb_clk   byte address
apb_pwdata[31:0]  in  apb_clk   write data
apb_prdata[31:0]  out apb_clk   read data, valid in the access phase
apb_pready        out apb_clk   0 while the APB domain is in reset, else 1
apb_pslverr       out apb_clk   error response, valid in the access phase
scan_clk          in            100 MHz test clock, held low in func mode
test_mode         in            1 in shift and capture modes
scan_en           in  scan_clk  1 in shift mode, falling edge requests capture
scan_in[31:0]     in  scan_clk  chain inputs
scan_out[31:0]    out scan_clk  chain outputs, 0 while scan_en is 0
================= === ========= ============================================

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs load 5 fF.

============================ ======= ================================
ports                        clock   budget outside the block
============================ ======= ================================
flit_tlp_*, flit_dlp_*       flit    400 ps in and out
ack_*                        flit    500 ps in
lane_tx_*                    lane    280 ps out
apb_*                        apb     5 ns in and out (scan_clk in capture)
every port in shift mode     scan    5 ns in and out
============================ ======= ================================

FLIT input
----------

A TLP beat moves when flit_tlp_valid and flit_tlp_ready are both 1 at a
rising flit_clk edge. The link layer holds data and valid until the beat
moves. flit_tlp_ready comes from a register and never depends on the other
inputs in the same cycle. It falls as soon as flit_rst_n is asserted, without
a clock edge, because the flit domain's reset synchronizer asserts at once.
A DLP transfer moves the same way on flit_dlp_valid and flit_dlp_ready.

FLITs are made in the order of the DLP transfers. A sequenced transfer
(flit_dlp_data[15] = 0) takes the next TLP area of the stream, and an
unsequenced transfer takes none and gets a TLP area of zero. A TLP area is
236 bytes of the stream, or fewer when a beat with flit_tlp_end set ends it,
in which case the rest of the area is zero and the next beat starts a new
area.

flit_dlp_ready is 1 when the block has room to hold a DLP transfer. It does
not depend on the window. flit_dlp_full comes from a register and counts
every sequenced transfer from the flit_clk edge that takes it, including
transfers that still wait inside the block. It is 1 from the edge that takes
the 128th sequenced transfer not yet acknowledged, and it rises only at an
edge that takes a sequenced transfer. The link layer holds an offered
transfer until it moves, so a sequenced transfer offered while flit_dlp_full
is 0 is taken before flit_dlp_full can rise.

The link layer offers only unsequenced transfers while flit_dlp_full is 1.
A sequenced transfer taken beyond the 128th waits in the block, and every
transfer behind it waits too, until an ACK or NAK opens the window.

Sequence numbers must run 0, 1, 2 and on after a flit-domain reset. A
sequenced transfer with another number sets STATUS.SEQ_ERROR and is sent
with the expected number.

At the maximum rate the block makes one FLIT every two flit_clk cycles. At
x16 the lanes carry 500 x 256 / 257 = 498 FLITs per 1000 flit_clk cycles at
the reset SKP interval, so the input is held off by ready once the staging
FIFO is full.

ACK and NAK
-----------

ack_valid, ack_nak and ack_seq are sampled at every rising flit_clk edge
and carry at most one ACK or NAK per cycle. An ACK or NAK sampled at a
flit_clk edge is judged in the cycle that follows that edge. The outcome is
given by the replay rules of the specification and summarized here.

=========================================== ======================================
case                                        outcome
=========================================== ======================================
ACK S, S from oldest - 1 to newest          releases FLITs up to S
ACK S = oldest - 1                          releases nothing, valid
NAK S, S from oldest - 1 to newest          releases up to S, replays S + 1 to
                                            newest
NAK S = newest                              releases all, replays nothing
ACK or NAK outside the window               ignored, STATUS.ACKNAK_ERROR set
NAK during a replay                         replay restarts at S + 1
ACK during a replay                         releases, replay runs on
NAK and timer expiry together               NAK taken
progressing ACK and timer expiry together   ACK taken, no replay
ACK for a FLIT whose last half is written   outside the window (judged before
in the same cycle                           the FLIT counts as sent)
ACK or NAK during flit reset                ignored
=========================================== ======================================

Replays send the stored FLITs unchanged. New FLITs wait while a replay runs.

Lanes
-----

Each active lane (L below LINK_WIDTH) sends a continuous stream of 40-bit
words with lane_tx_idle[L] = 0. The stream is FLITs, IDLE FLITs and SKP
ordered sets, scrambled as the specification says. Inactive lanes, and all
lanes from a lane-domain reset until the configuration has landed, send zero
with lane_tx_idle = 1. All active lanes leave idle in the same cycle with
the first word of a FLIT.

When a whole FLIT is in the staging FIFO at a FLIT boundary it is sent,
else an IDLE FLIT is, unless a SKP ordered set is due, which goes first.
The FIFO holds 32 FLITs. When it is full the flit side stalls and the
inputs are held off by ready.

Registers
---------

Addresses are byte offsets on apb_paddr. Every access completes in the
access phase (no wait states) while the APB domain is out of reset.

====== ============== ====== ========= =========================================
offset name           access reset     fields
====== ============== ====== ========= =========================================
0x00   LINK_WIDTH     RW     16        [4:0] width, 1, 2, 4, 8 or 16
0x04   SKP_INTERVAL   RW     256       [11:0] units of 16 symbols, 16 to 4095
0x08   REPLAY_TIMEOUT RW     4096      [15:0] flit_clk cycles, 16 to 65535
0x0C   STATUS         RO,    0         [4:0] ACTIVE_WIDTH, [8] REPLAY_ACTIVE,
                      W1C              [9] SEQ_ERROR, [10] ACKNAK_ERROR
                                       (bits 9 and 10 write-one-to-clear,
                                       bits 4:0 and 8 ignored by writes)
====== ============== ====== ========= =========================================

Unused bits read as 0. A write of a value outside the listed range (the
whole 32-bit apb_pwdata is compared, so 0x104 is out of range for
LINK_WIDTH), a write to STATUS with an unused bit set ([7:5] or [31:11]),
and any access to another offset complete with apb_pslverr = 1 and change
nothing (a read then returns 0). Widths above MAX_LANES are out of range,
and LINK_WIDTH resets to MAX_LANES.

apb_prdata and apb_pslverr come from registers that are loaded in the setup
phase. They hold their value only in the access phase and are 0 otherwise.
apb_pready is a register: it falls at the first apb_clk edge at which the
synchronized reset is asserted and rises one edge after it is released. An
access that completes at the edge where the reset first acts is lost, and
an access held through the reset is answered in the first access phase
after apb_pready rises.

ACTIVE_WIDTH is the width that the lanes use, 0 while they are idle after a
lane-domain reset. SEQ_ERROR and ACKNAK_ERROR are sticky until a flit-domain
reset or a clear. STATUS shows the state of the lane and flit domains at most
8 apb_clk cycles late.

Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

A write to STATUS ignores the read-only fields ACTIVE_WIDTH [4:0] and
REPLAY_ACTIVE [8]. When apb_pwdata has no bit set in the unused positions
[7:5] and [31:11], the write completes with apb_pslverr = 0 and clears, in
the flit domain, SEQ_ERROR if bit 9 is set and ACKNAK_ERROR if bit 10 is set.
A value read from STATUS can therefore be written back to clear the errors
that it shows. A bit written as 0 is not cleared, so an error that arrives
between the read and the write-back stays set. A write with no error bit set
completes without error and clears nothing. Reads of STATUS are not
affected. Release 1.1 gave apb_pslverr = 1 for a STATUS write with any bit
set outside [10:9], including the read-only fields.

The clear is applied at one flit_clk edge. An error event in the same
flit_clk cycle leaves the bit set, and an error event after it sets the bit
again. The clear reaches the flit domain at most 3 apb_clk cycles after the
access phase of the write. A read of STATUS whose setup phase ends 11 or
more apb_clk cycles after the end of that access phase returns the cleared
bit as 0, unless an error event came after the clear.

Only one clear is in transfer at a time. The bits of a clear written while
another is in transfer wait and are sent together when that transfer ends,
so no written bit is lost. Such a clear reads as 0 from 14 apb_clk cycles
after its access phase.

Read-modify-write
~~~~~~~~~~~~~~~~~

Because STATUS lags the flit domain, a read whose setup phase ends less than
14 apb_clk cycles after the access phase of a STATUS write can still show a
cleared bit as 1. A write-back of such a read clears the bit again, and with
it any error of that bit that arrived after the first clear landed, before
any read could show it. Software that clears by read-modify-write must
therefore wait at least 14 apb_clk cycles after its last clearing write
before the read that it acts on. That read shows every error that arrived
at least 8 apb_clk cycles before it, and its write-back clears exactly the
error bits that it shows.

Configuration outcomes
~~~~~~~~~~~~~~~~~~~~~~

================================================ ===========================================
case                                             outcome
================================================ ===========================================
write LINK_WIDTH while the lanes run             register changes, lanes keep their width
                                                 until the next lane-domain reset
lane-domain reset                                lanes idle, then the register values are
                                                 resent and LINK_WIDTH is applied
write SKP_INTERVAL                               takes effect at the next SKP ordered set
write REPLAY_TIMEOUT                             takes effect at once in the flit domain
two writes closer than a transfer                the later values arrive, order kept
APB reset alone                                  registers reset, applied copies unchanged
APB reset during a resend that a domain awaits   resend completes after the APB reset with
                                                 the reset values
write of LINK_WIDTH, SKP_INTERVAL or             applied if its domain captured the transfer
REPLAY_TIMEOUT that an APB reset interrupts      before apb_rst_n fell, dropped otherwise
                                                 (the applied copy keeps its value)
access in the first cycle after apb_rst_n        completes normally
access in the first cycle after a lane or flit   completes normally, the write reaches the
reset                                            domain after its resend
access during apb reset                          waits (apb_pready is 0)
write STATUS, no unused bit set                  apb_pslverr 0, bits 4:0 and 8 ignored, each
                                                 set bit of 10:9 cleared in the flit domain,
                                                 STATUS reads it as 0 after at most 11
                                                 apb_clk cycles
write STATUS with a bit of 7:5 or 31:11 set      apb_pslverr 1, nothing changes
write-back of a value read from STATUS           apb_pslverr 0 at every width and during a
                                                 replay, the error bits read as 1 cleared
error event between a read and its write-back    bit stays set (written as 0)
write-back of a read taken less than 14 apb_clk  bit cleared again, with any error of that
cycles after a clear                             bit that arrived after the first clear
error event in the flit_clk cycle of a clear     bit stays set
clear written while a clear is in transfer       bits wait and are sent when the transfer
                                                 ends, STATUS reads them as 0 after at most
                                                 14 apb_clk cycles
clear during a replay                            bits cleared, the replay runs on
                                                 (REPLAY_ACTIVE is ignored by writes)
clear that a flit reset interrupts               dropped, the reset clears both bits, the
                                                 write completes with apb_pslverr 0
clear that a lane reset interrupts               applied as without the reset
clear that an APB reset interrupts               applied if the flit domain saw its request
                                                 before apb_rst_n fell, dropped otherwise;
                                                 no clear comes from the reset itself
================================================ ===========================================

After an APB reset STATUS reads 0 until the next snapshot arrives, at most 8
apb_clk cycles after apb_pready rises. Software that is not sure whether a
clear landed writes it again, which does no harm.

Resets
------

======== ============ ============================================================
reset    minimum      effect seen at the ports
======== ============ ============================================================
lane     32 ns        lanes idle, FIFO cleared, sequenced FLITs in it resent by
                      NAK or timeout and unsequenced ones lost
flit     64 ns        ready outputs 0, ACK/NAK ignored, lanes send the FLITs
                      already taken from the FIFO (the last starting at most 9
                      lane_clk cycles after flit_rst_n falls) and then IDLE FLITs,
                      sequence numbers restart at 0, STATUS errors cleared
apb      40 ns        apb_pready 0, registers reset, applied copies unchanged
======== ============ ============================================================

Test
----

In shift mode (test_mode 1, scan_en 1) scan_clk clocks every register and
the 32 chains shift from scan_in to scan_out. A falling edge of scan_en with
test_mode at 1 requests a capture: each fast domain then gets exactly two
full clock pulses at its own rate, and the APB domain gets scan_clk. scan_en
must stay low for at least 40 ns and then high for at least 4 cycles of the
slower fast clock before the next request. scan_clk is held low while
test_mode is 0.

In shift and capture modes each port reset reaches the registers of its
domain directly, around its synchronizer, so a test pattern can set
lane_rst_n, flit_rst_n and apb_rst_n. A reset that a capture uses must be
set before scan_en falls and held steady until after the last capture pulse.
Each fast domain gets its two capture pulses whatever lane_rst_n and
flit_rst_n hold.

Every RAM clock pin is clocked at each scan_clk edge in shift mode. In
capture mode a RAM clock pin gets its domain's pulses only while the scanned
enable register of its clock gate holds 1.
