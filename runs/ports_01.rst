ports_01: the input unit's late-close first beat and the register port's withdrawn access, before and after the mends
=====================================================================================================================

Two faults at the ports (design review DR-96 and DR-97) were mended in
commit aba61b1, and tests for both were added to the unit benches in commit
4a2a41e. Each bench was run in the simulator from the repository root with the
kit models, ``--seed 1``, once with the units of aba61b1 and once with copies
of ``rtl/input_unit.sv`` and ``rtl/register_port.sv`` taken from its parent,
in a file list outside the repository that names the copies in place of the
two units.

Input unit
----------

With CONTROL.enable at 0 during a frame, a first beat of each kind abandons
the frame, and a whole correct frame follows. west_ready closes a cycle late,
so that frame's first beat is transferred. Before the mend it started no frame
and counted nothing::

    ERROR: ... first beat of kind 0 abandons while shut, first beat behind it:
      2 started, 1 loaded, 2 errors; expected 2, 1, 3
    (the same for kinds 1, 2 and 3)
    input_unit_tb FAIL: 8 errors

The other four errors are the cycle-by-cycle compare, whose model expects the
error pulse that the unit did not give. After the mend every case passes::

    first beat of kind 0 abandons while shut, first beat behind it: 2 started, 1 loaded, 3 errors
    ...
    input_unit_tb PASS

Register port
-------------

In each of 12 rounds the bench writes CONTROL.enable 0, holds reg_req through
a core reset of two clk cycles, lowers it once the port has sent the access
again to the ready core, and one or two reg_clk cycles later holds rst_n low
for about 5,000 clk cycles, with a read of SCRATCH or ID raised as it falls.
Before the mend all 12 rounds fail::

    ERROR: ... local read of 01 answered after 2176 reg_clk cycles, once the core
      reset had ended, limit 8
    ERROR: ... CONTROL read 00000000 after the core reset, not its reset value 1
    ERROR: ... 1 core writes carried out after the second core reset fell
    register_port_tb FAIL: 36 errors

After the mend every round passes, and every read is answered in 7 reg_clk
cycles during the core reset::

    round 0: local read of 01 answered in 7 reg_clk cycles
    ...
    register_port_tb PASS

The other cases of both benches pass on both copies: every error above comes
from the new cases. On the mended units, the register bench's random traffic
took at most 3 reg_clk cycles for a local register and 9 for a core register
(11 with the random-delay synchronizer).

make control-units
------------------

In a clean clone of commit 9733ed9 with the two units replaced by their
copies from before the mend, ``make control-units`` ended with exit 2::

    control-units: input_unit_tb FAIL (log build/control_units/input_unit_tb.log)
    control-units: output_unit_tb PASS
    control-units: sequencer_tb PASS
    control-units: register_port_tb FAIL (log build/control_units/register_port_tb.log)
    control-units: register_port_random_tb FAIL (log build/control_units/register_port_random_tb.log)

On 9733ed9 itself all five benches pass.
