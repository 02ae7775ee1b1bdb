rtl-1: RTL change of release 1.1
================================

Reason: the change request of release 1.1. Software must be able to clear
STATUS.SEQ_ERROR and STATUS.ACKNAK_ERROR without a flit-domain reset, so
STATUS bits 9 and 10 become write-one-to-clear (Interface, STATUS and
Configuration outcomes). This is the only RTL change since the freeze at
commit afaea78.

The change is the patch eco/rtl.patch, applied to a copy of rtl/ by
``make eco-src``. rtl/ itself stays the RTL of release 1.0, from which the
released layout is rebuilt.

=========================== ===================================================
file                        change
=========================== ===================================================
rtl/apb_regs.sv             a STATUS write with no bit set outside 10:9 is
                            accepted with apb_pslverr 0 and hands bits 10:9 to
                            the clear sender; any other STATUS write keeps
                            apb_pslverr 1 and changes nothing
rtl/clear_sender.sv (new)   apb_clk side of the clear: a request toggle, a
                            two-bit data bus loaded a cycle before the toggle
                            and held until the acknowledge returns through a
                            two-flop synchronizer, and a waiting set into
                            which writes made during a transfer are ORed
rtl/clear_receiver.sv (new) flit_clk side: the request through a two-flop
                            synchronizer, a one-cycle load when it differs
                            from the acknowledge, dropped during a flit reset
                            or an APB reset
rtl/flit_assembler.sv       SEQ_ERROR cleared by the load unless a sequence
                            error comes in the same cycle
rtl/replay_control.sv       ACKNAK_ERROR cleared by the load unless an ACK or
                            NAK error comes in the same cycle
rtl/replay_buffer.sv        passes the clear to the replay control
rtl/txls.sv                 connects the clears
design.json                 the two new files
=========================== ===================================================

The handshake is of the kind that the configuration transfers already use
and is listed as three crossings in signoff/txls_eco.toml. Every new
register is a scan flop on a chain of its own domain (the sender's in the
APB domain, the receiver's in the flit domain), and there are still 32
chains. The cases that the design review worked through for the change are
C1 to C6 (Design review, Release 1.1: STATUS clear). The bench run
``+test=clear +seed=11`` and the model's unit tests cover them, with the
exception of C1, which the ports cannot show (tb/README.rst, Not covered).
