Run 023: port paths in one-corner and two-corner sessions (grade, closed database)
===================================================================================

Two weaknesses of the grade were open after run 022: why the leakage ECO's two-corner session read
``scan_out[26]`` 16 ps more optimistic than the one-corner check, and why hold at the scan inputs ends at
+5.4 ps at sign-off where the flow repairs to a margin of 10 ps. ``make LANES=6 GRADE=1500 port-sessions``
(commit 802b842) reads the grade's closed database (run 021) in three sessions of the leakage ECO's script,
with SS alone, FF alone and SS and FF together, each with its own extraction, and
``scripts/port_sessions.py`` compares every port's worst setup and hold slack scene by scene. It took about
four minutes on four threads.

Reference pins
--------------

The constraints count the port delays from the clock pin of the register nearest the mean clock arrival at
every corner that the session has loaded, so each session chooses its own::

   SS         func   u_apply.g_pending[7].weight[34]$_DFF_P_/CLK, u_registers.batch_count[8]$_DFF_P_/CLK
   FF         func   u_registers.prdata[2]$_SDFF_PP0_/CLK, u_solve.u_rows.g_entry[3].stored[14]$_DFF_P_/CLK
   SS and FF  func   u_registers.batch_count[9]$_DFF_P_/CLK, u_solve.u_rows.g_entry[15].stored[31]$_DFF_P_/CLK

(the shift mode chose the same pins). The credit for the clock path that a port path's register shares with
the reference moves with the pin, so the same port path reads differently::

   func at SS: 185 of 271 ports differ by more than 1 ps (SS and FF loaded against SS alone)
     scan_out[25]         hold    143.02 ps alone,   124.83 ps with both,  -18.19
     scan_out[7]          setup    37.72 ps alone,    55.87 ps with both,  +18.15
     scan_out[10]         setup    42.71 ps alone,    60.85 ps with both,  +18.14
   func at FF: 85 of 271 ports differ by more than 1 ps (SS and FF loaded against FF alone)
     prdata[2]            hold     64.96 ps alone,    53.99 ps with both,  -10.97

At SS the two-corner session read port paths up to 18.2 ps more optimistic and 18.2 ps more pessimistic than
the one-corner session; the largest moves are on the scan outputs, whose last flops sit on gated branches far
from every reference pin. This is the 16 ps of run 022's first ECO run (``scan_out[26]``, 24.4 ps of shared
clock path credited in the two-corner session and 8.7 ps in the one-corner check). The port floor of 25 ps
(``ECO_PORT_MARGIN``) stays above the largest optimistic move seen here (18.2 ps). The port paths with the
least setup slack move little (``m_axis_tready``, 19.4 ps alone, +1.5 ps with both).

Hold at the scan inputs
-----------------------

The worst hold path at sign-off (run 021, FF, +5.4 ps) runs from ``scan_in[9]`` through its input buffer
(``HB1xp67``, 33 ps) to the first flop of chain 9, ``u_solve.u_multiply_p4.s1_partial[0][1][12]``. The input
delay counts from the reference pin, clocked at 157.7 ps; the first flop sits under the solve engine's clock
gate and is clocked at 189.7 ps, 32 ps later, against which the buffer, the 8 ps hold uncertainty and the
4.2 ps hold time leave 5.4 ps. The sessions read it as::

   FF alone      scan_in[9]   hold 8.14 ps
   SS and FF     scan_in[9]   hold 8.04 ps

so loading both corners moves it by 0.1 ps and is not the cause. The router's extraction reads the path
2.7 ps more optimistic than sign-off's; the flow repaired hold to its 10 ps margin on the placed database's
estimated wires, and its last report (both corners, its own extraction) read the worst hold at +8.4 ps. The
path closes at sign-off; a chip that times the block's views flat should keep the few ps that the chip's own
extraction may take from it in mind (integration notes, timing models).

The comparison stops on a table that it cannot read: with a tab of one line replaced by a space it ended with
``port_sessions: ...ports_SS.tsv:5: unparsed line``, and with the rows of ``scan_out[0]`` removed from the
SS table with ``scan_out[0] of mode func at SS is missing from the SS session``, both with exit status 1.
