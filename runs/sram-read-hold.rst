SRAM read hold in the bench
===========================

The function run of the sign-off command (lock, design, bench, coverage, mutants) on
commit e244e34 passed, but left one survivor in each mutant draw, both in the SRAM
wrappers::

   survivor 13 (all): rtl/srch_sram_512x64.sv:20: u_snapshot.u_snap0.write stuck at 0 in '~write', in the logic of u_snapshot.u_snap1.rdata
   survivor 102 (control): rtl/srch_sram_512x32.sv:20: '~write' stuck at 1, in the logic of u_energy.u_prof1.rdata

Both hold A_REN high through a write. The kit's simulation model then passes the written
word through to A_DOUT, while the design keeps the last word read there. The snapshot
read registers load only after a read and the profile read registers are refreshed by
a read before each use, so no port changes and a bench that watches the ports cannot
see the difference.

The rule is now stated in the Memories section of the Herford-SRCH specification: a
write never drives the read data, because A_REN stays low through a write so that a
write costs no read energy. The RTL is unchanged. The sign-off configuration names the
project's model of both macros (``tb/srch_sram_macros.sv``) in its ``[[macro]]``
entries, so that the bench, the mutant runs and the netlist simulations use it in place
of the kit's. It reads in one cycle, writes through the bit masks, passes the written
word through on a write with A_REN high as the kit's model does, and raises an error on
every such write.

========================== ============================ ============================
Item                       e244e34, kit's model          50ef68c, project's model
========================== ============================ ============================
bench, 11 runs             pass, 11.2 s of simulation    pass, 11.9 s
coverage                   lines 590 of 590, branches    the same
                           257 of 258
mutants, whole draw        29 of 30 caught               30 of 30 caught
mutants, control draw      19 of 20 caught               20 of 20 caught
gatesim, synthesized and   not run here                  22 of 22 (11 runs each, from
final netlist                                            three random starts and ones)
========================== ============================ ============================

Both former survivors now fail in the resync run on the model's error::

   [16956000] %Error: srch_sram_macros.sv:27: Assertion failed in srch_tb.dut.u_snapshot.u_snap1.u_sram.u_model: write to address 0 drives the read data
   [4000] %Error: srch_sram_macros.sv:27: Assertion failed in srch_tb.dut.u_energy.u_prof1.u_sram.u_model: write to address 511 drives the read data

Mutant 102 is caught at the first edge, before the first reset, where the random start
state enables a profile write. ``make check-sram-case`` ties A_REN high in a copy of the
512x32 wrapper and runs the resync test in the four-state simulator, where the state
before reset is unknown and no write happens before it. The model reports the 120
profile writes of that run from 51.8 us on, after reset. The same test on the
unchanged RTL gives no such message, but exits with an error all the same, from the
assertions that fire before the first reset, so the case is judged by the model's
message.

The gatesim run used the netlists of the RTL of e244e34, built with ``make final``. The
whole sign-off was not run again. The model was not compared with the kit's model
outside these runs, and its BIST port is not modelled, since the wrappers tie it off.
