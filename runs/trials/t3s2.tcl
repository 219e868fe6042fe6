# The 100 MHz grade, candidate 3: registered version-table enables with the written flags (J1), the fetch address muxed at the microcode macros (J2, J5), the placed reset tree (J3), the respin registers beside their logic (J4), six flops a gate copy; placement seed 2
set place(seed) 2
