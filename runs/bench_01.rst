bench_01: the register port after a core reset
==============================================

The bench run reset_window was added to test the register port's behaviour
once rst_n has taken back a core access's acknowledge. For each delay from 0
to 20 reg_clk cycles it holds reg_req through the core reset, lowers it that
many cycles after rst_n rises, and reads ID. On the RTL frozen at ff2f471 it
fails::

    BENCH FAIL at 14333.1 ns, cycle 1648: ID reads 00000001 after reg_req fell 9 reg_clk cycles after rst_n rose

The port sends the held access again once the core is ready. When reg_req fell
after that sending but before its acknowledge, the port stayed in its core
state, so the acknowledge completed the master's next request with the first
access's result (CONTROL's 00000001 for the ID read), and the next request was
never carried out. Delays of 9 to 12 and 14 reg_clk cycles showed it, and at 14
reg_ack also rose once after reg_req fell.

This failing run is the reason for the one RTL change after the freeze. The
register port now notes a request that falls while a core access is
outstanding and drops that access's acknowledge, and it raises a core
acknowledge only while reg_req itself is high. That costs one flop and a few
gates in the reg_clk domain. A first version that looked only at the
registered request still failed at a delay of 14::

    BENCH FAIL at 22573.1 ns: reg_ack rose with no request

With both parts, every run of the bench passes, reset_window among them, and
so do the register port's unit benches (random resets during random traffic,
with the ideal and the random-delay synchronizer). The interface guide states
the outcome for a master that lowers reg_req in that window, with no rule
against it. The base revision is rebuilt from this RTL, and the finger-lock
change applies to it unchanged.
