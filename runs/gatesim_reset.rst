Gate-level simulation: a crossbar check started by a power-up reset pulse
=========================================================================

The whole sign-off runs of the bank and the release partition (flow of 9ca58ab) failed
``gatesim`` in every test with seed 2, two nanoseconds into the run::

    [2000] %Error: rob_crossbar.sv:110: Assertion failed in rob_tb.dut.u_crossbar.g_bank[3].credit_bound

The gate-level runs start every register from a random value, the top's reset pipeline too.
The crossbar's checks started at the first edge with ``reset_n`` low, so a low bit that the
pipeline held at power-up started them two edges before the bench's own reset reached the
crossbar. That pulse set the credit counters to the queue depth while the banks, behind their
own pipeline stages, still returned credits from random state, and the counter went past its
bound. Seed 1 drew no such pulse. The RTL runs do not show it, because there the reset pipeline
and the banks start from the same draw and reach reset together.

The crossbar's checks now start only once ``reset_n`` has been low for eight cycles. The
pipeline has four stages, so a pulse from power-up values lasts at most four cycles, while the
bench holds ``rst_n`` low for twelve. The release partition's modules start their checks the
same way as the crossbar did before, but their state does not depend on another partition's
reset, and no gate-level run has failed on them.

With the crossbar's checks changed, the release partition's gate-level run passed every item
(24 of 24). The bank's passed 20 of 24. The four left fail on the release partition's RTL
check that a freed slot is not already free (``rob_release_tokens.sv``), in ``test=reset``
with seed 1 (at 3,155 ns, after the bench's reset in mid-run) and in ``test=inject`` with every
register starting at one (at 10,137 ns), for both the synthesized and the final bank netlist.
The RTL runs of the same tests pass. The interface lets a list broken by an uncorrectable link
error free a slot twice until the next reset, which may explain the second case but not the
first. Neither has been diagnosed yet, and both stand as misses.

Diagnosis of the bank runs' free-slot failures
----------------------------------------------

The bank netlists are not at fault. Built with every partition as RTL, and with the registers
started from the same values as in the gate-level runs (seed 1, or all ones), the bench fails
the same runs at the same times: ``test=reset`` with seed 1 and with all ones at 3,155 ns, and
``test=inject`` with all ones at 10,137 ns. The sign-off ``bench`` group starts every register
at zero, so it never saw them. The four banks' ports in the netlist runs match the RTL runs
with the same start on every cycle up to the failure.

Both tests flip bits 7 and 8 of a link on purpose (``counter_reset_case`` and ``test_inject``
in ``tb/rob_tb.sv``). The broken link names a slot that has not been appended since power-up,
and the list pops into it. That slot's completion bit (``complete_q`` in
``rob_release_lists.sv``) has no reset, so it holds its power-up value. From zeros the domain
stalls until the next reset. From a random or all-ones start the bit is 1, so the domain
releases the slot, egress frees it a second time, and the check in ``rob_release_tokens.sv``
fires because the slot is already free. The ``test=reset`` failure comes from the same
injection, not from the bench's reset in mid-run as we first supposed:

========== ==============================================================================
Time (ns)  ``test=reset``, seed 1 (RTL and synthesized bank netlists agree)
========== ==============================================================================
3,133      INJECT armed with a flip of link bits 7 and 8
3,140      domain 30 appends slot 10 behind slot 33, and the link is written to name 394
3,148      slot 33 popped, the link decodes as uncorrectable and names slot 394
3,150      domain 30 issues slot 394, whose ``complete_q`` bit is 1 (0 from zeros)
3,151      bank 2 sees ``rd_valid`` with ``rd_row`` 0x62, the row of slot 394
3,154      slot 394 is freed although it is free, and the check fires at 3,155
========== ==============================================================================

The interface allows this: after an uncorrectable link error a slot may be freed twice until
the next reset (``doc/interface.rst``). So the RTL check is stricter than the interface. The
fix is to let a flag set by ``link_uncorrectable`` and cleared by reset mask the check. With
that change all 48 gate-level runs (12 tests, seeds 1 to 3 and all ones) passed on the RTL, the
synthesized and the final bank netlists, in a scratch build. It is not applied. The RTL is
frozen, and a synthesis of the release partition with the change gave a netlist that differs
from the frozen one, so it would take a new release partition and top. The misses stay in
``signoff/pending`` with this cause. We did not find out why the release partition's own
gate-level runs pass. Its registers start from other values, so the two completion bits may
simply start at 0 there.

The free-slot check after a link error (eb990e6, 1ee5f84)
---------------------------------------------------------

The check in ``rob_release_tokens.sv`` now stands down from an uncorrectable link error until
the next reset, as the interface allows (``doc/interface.rst``, configuration registers). The
flag is a register in ``rob_release.sv``, set on the error's own cycle and cleared by reset; it
drives no logic, so synthesis removes it, and the tokens' check reads it by an upward
reference. Synthesis reads the check's own line as it stood at the freeze (an ```ifdef
SYNTHESIS`` round the assertion alone). At eb990e6 the flag itself sat under ```ifndef
SYNTHESIS``, and the release partition's sign-off failed ``design`` on it
(``rtl/tool_switches``: a switch round code that is not an assertion); 1ee5f84 takes that
switch out.

Two other forms of the change were synthesized first, in build folders of their own, and each
gave another release netlist: the check moved into ``rob_release.sv`` (42,871 cells against
42,225), and the tokens' check block under ```ifndef SYNTHESIS`` (42,594). Synthesis drops the
assertion in every form, so the netlist follows the rest of what it reads even where no logic
changes. With the forms of eb990e6 and 1ee5f84, ``make synth-rob_release`` in a build folder
of its own wrote a netlist byte for byte the frozen one (sha256 ``0ead6bb0...``, as did a
control synthesis at e34b62b), and so did the flow's own synthesis at 1ee5f84.

Sign-off's ``gatesim`` (``signoff run --only gatesim``, each in a folder of its own, at
6d3ea1c) on the netlists of a70c712 passed every run: 24 of 24 at ``rob_bank`` (20 before) and
24 of 24 at ``rob`` (17 before). Both gatesim rows are gone from ``signoff/pending``, and the
whole sign-off runs at 1ee5f84 pass ``gatesim`` and ``design`` at every level.
