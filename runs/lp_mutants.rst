Release 1.3, mutants that survived the testbench
================================================

Sign-off's mutation check on the release's RTL (the ECO's copy with the gating package, the
locked testbench as the test) left four mutants alive, numbers 3, 99, 107 and 109 of its list.
We applied each by hand to a scratch copy of the release's RTL and ran the project's tests on
that copy. Two are caught by project tests and two change no port, and the reasons are given
below. Ports and inputs are numbered from 1 as in the interface document, so ``u_slice[6]`` is
port 6 and ``g_output[5]`` of the crossbar is output 6.

======  ============================================  ==========  ===================================
Mutant  Change                                        Verdict     Test that fails with it
======  ============================================  ==========  ===================================
3       ``rsw_slice.sv`` line 496, port 6, gated      equivalent  none, see below
        branch: entry 2 loads 004 instead of 000
        on a pop without an insert
99      ``rsw_regs.sv`` line 379, gated bank of       caught      ``make lp-differential`` (seed 1,
        port 6: ``link_start`` stuck at 0                         200,000 cycles)
107     ``rsw_slice.sv`` line 539, port 4:            equivalent  none, see below
        ``header_dropped`` ignores the commands
109     ``rsw_crossbar.sv`` line 92, output 6: the    caught      ``tests/core/run_ecc.sh``, checks 5
        expiry of input 3 taken with its owner                    and 6
        bit inverted
======  ============================================  ==========  ===================================

Caught mutants
--------------

Mutant 99 lives only in the gated branch, so the differential run sees it against release 1.1's
function. With the mutant in the gated run only, the traces part at ``clk_sys`` cycle 18,476,
the first write of 1 to ``PORT_CONTROL(6)`` bit 0::

  differential: first difference at clk_sys cycle 18476
    link_start: reference e6, gated c6
  differential: FAIL (traces differ or hold unknown values, ...)

The unmodified release passes the same run.

Mutant 109 is in code that both branches share, so it needs a check against the specification.
The ECC testbench of ``tests/core`` now has two timer checks, which CI runs in ``make tests``,
``make lp-tests`` and the 125 MHz grade's tests. In check 5 a packet from input 3 is granted
output 6 while that output has no credit, and its timer (``TIMER_LIMIT`` = 1) must cut the
connection before anything is written. In check 6, input 5 holds output 6 with no timer while the
timer of input 3 expires on output 7, and only input 3's connection may be cut. The mutant fails
both (output 6 forwards the whole packet in check 5 and nothing in check 6). The release passes,
and so do the 100 MHz and 125 MHz RTL. With ``+clean=5`` or ``+clean=6`` the check runs without a
timer and fails, as it must.

Mutant 3
--------

The mutant changes only bit 2 of the value that entry 2 of port 6's head queue loads when it is
clocked without an insert. That load also clears the entry's valid bit, so a changed character
sits only in an invalid entry. On a pop an entry takes the character and the valid bit of the
entry above, and an insert overwrites both, so by induction the two designs hold the same state
in every cycle but for bit 2 of invalid entries of that queue. These entries are read in three
places:

* the slice itself reads only bit 8 of the head (end marker and cargo tests),
* the crossbar loads the head into ``char_out`` only on a forward or a finish, both of which
  need ``selected_valid``, and its owner is one-hot or zero because every grant comes from
  ``rsw_pick``,
* the route unit reads the head only for a head lookup, which is requested for a valid header
  and granted while that header is still at the head (see mutant 107).

No register or port can therefore differ. The ungated branch has no such entry load, which is
why the mutant exists only in the gated RTL. ``scan_out`` is tied low in the RTL, so the value is
not seen there either. In a netlist with stitched chains a scan unload would show it.

Mutant 107
----------

The mutant differs from the release only in a cycle in which port 4's head is a valid word with
an uncorrectable error, the head state is Header and a command from the route unit is present.
That cycle never occurs. A command is registered from the cycle before, where it comes from one
of three terms.

* A fast route or a head lookup result needs a valid header without error at the head in state
  Header. In that cycle the head cannot be popped: no command is present (a fast route needs
  none pending, and a lookup in flight blocks both a fast route and a second lookup), the word is
  not corrupt, and ``take`` never reaches an input in state Header, since a connection exists
  only in state Forward and its last ``take`` arrives in the cycle that leaves it. So the same
  good header is still at the head when the command arrives.
* A head lookup is granted while its header is still at the head. From its request to its grant
  nothing pops the head, because a fast route would need the route register to hold this
  header's tag. Its own arrival lookup was over before the header reached the head, and the tag
  of any later header differs, as at most 1,024 words are stored.
* An unreachable output needs a waiting request in state Cargo or Forward. From Cargo the state
  returns to Header only on an empty cargo, where the head is an end marker and nothing waits.
  From Forward it returns on a ``take`` of the end marker, and the finish that caused that take
  cleared the request register in the cycle before.

What was run
------------

* The scratch copies of the four mutants, each in its own file list.
* ``tests/differential/run.sh`` with mutants 3, 99 and 107 each in the gated run only
  (``DIFF_REPLACE``), seed 1, 200,000 cycles. Only 99 parts from the reference, and 3 and 107
  pass as the reasoning above predicts.
* ``tests/core/run_ecc.sh`` on the release, on the 100 MHz and 125 MHz RTL, on mutant 109, and
  with ``+clean=5`` and ``+clean=6``.

Mutants 3 and 107 rest on the reasoning above and on the differential runs, which reach neither
case in a way that shows at a port. They stay in sign-off's count as survivors.
