Cell count and IFT_ENTRIES
==========================

The first synthesis of the RTL at commit f2f67a8 counted the cells at the
plan's 32 in-flight entries, and then at 40 and 48, with the flow's synthesis
script and constraints. Logic cells are signoff's ``logic_cells``, the
standard cells without buffers and ties, as ``scripts/cell_mix.py`` counts
them.

============  ===========  ==========  ===========  =========
IFT_ENTRIES   Logic cells  Registers   Area (um2)   SLVT
============  ===========  ==========  ===========  =========
32            33,420       10,873      13,782       4.2%
40            41,172       12,417      14,858       6.9%
48            45,727       13,961      15,707       6.0%
============  ===========  ==========  ===========  =========

Area includes the twelve macros (8,427 um2), before the scan swap.

The planned size is about 50,000 cells, and the architects accept 24 to 48
entries. 48 comes nearest, so IFT_ENTRIES is 48 from commit c75375b. The
synthesis estimate at 48 met the 1,111 ps clock with 44 ps to spare. Its
latest path runs from the registered invalidation match (``u_ift.match_q``)
into the table's stage register.

The 40 and 48 entry counts came from copies of the RTL with only the
parameter's default changed, synthesized in a scratch folder by the same
script. They were not run through layout.
