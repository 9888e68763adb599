Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument.

First review
------------

===  ===========================================================  ========  ===================================================  ==========================
id   failing case                                                 severity  fix                                                  covered by
===  ===========================================================  ========  ===================================================  ==========================
R1   32 hits with two increments each into distinct words, then   serious   rated load bounded (32 increments per hypothesis     ``queue`` (burst at the
     32 without: a 16-entry queue drops 16 of 64                            in any 32 hits), D = 26, L raised to 44              bound), ``workload``
R2   bin 2k and bin 2k+1 of one word updated back to back: the    serious   forward by slot and word at distances 1 to 3,        ``bins`` (readback
     second write restores the first bin's old value                        whole word, both bins written every time             against the model)
R3   an increment merges into the entry that is being retired     serious   the leaving entry takes no merge                     ``bins`` (N hits into
     and is lost without a drop                                                                                                  one bin give N)
R4   one word collects 4 increments per cycle for D cycles and a  moderate  7-bit counts (4 x 26 = 104 fits)                     ``queue``
     4-bit count wraps
R5   a full queue that already holds the word refuses the merge   minor     full means no matching and no free entry             ``queue``
R6   a reset during a register transfer writes or acknowledges    serious   cfg_clk registers on every port, holding registers,  ``resets``, crossings
     wrongly, and the port budgets cannot be timed                          no acknowledge in reset, aborted-transfer rule       and constrained checks
R7   the low half of a table word is written, a slot opens, the   serious   staging register, both halves in one SRAM write,     ``regs``
     high half is refused: the word mixes old and new                       refused together
R8   a lost close keeps its slot open for good                    moderate  close-slot command, ``forced`` flag                  ``slots``
R9   SRAM inputs need 0.85 to 1.03 ns of hold at the slow corner  minor     hold cells budgeted at the pin edges, wide halos     hold slack at both corners
                                                                                                                                 in the routed run records
R10  the regions did not fit the cell area at 3.0 mm2             moderate  core derived from the synthesized area at 53%,       floorplan check in CI,
                                                                            west strip of at least 120 um                        first global route
===  ===========================================================  ========  ===================================================  ==========================

Second review
-------------

==  ==============================================================  ========  =================================================  ===========================
id  failing case                                                    severity  fix                                                covered by
==  ==============================================================  ========  =================================================  ===========================
S1  a close-slot command and a track-bus close in the same cycle    serious   the command is held until a cycle with no bus      ``slots``
    both need the one PID port slot                                           close, and its latency counts from that cycle
S2  core_rst_n falls just before the edge of a table write, and     serious   SRAM pin registers and the configuration write     ``resets`` (table words
    the SRAM latches a half-cleared address with write enable high            path reset synchronously from the synchronized     read back after each reset)
                                                                              reset
S3  a track near the wrap of the 16-bit time fails every window     serious   times and differences taken modulo 65,536, the     ``bins``
    under widened arithmetic                                                  difference read as signed 16 bits
S4  after a lost close the next track's open is refused and its     moderate  a refused open of an open slot sets ``reopen`` in  ``slots``
    hits join the old track's word without a flag                             that track's PID word
S5  a core-only reset during a request leaves a four-phase host     serious   the request is acknowledged once after the core    ``resets``
    waiting for an acknowledge that never comes                               is out of reset, with ``aborted`` set
S6  parallel unit vectors give a dot product of 8192, which         moderate  saturate to 8191 after the truncation              ``bins``
    wraps to -8192 in 14 bits
==  ==============================================================  ========  =================================================  ===========================
