# Release 1.3 trial a2s2, on the flow of commit d7c554f: release 1.3 (a2's
# area recovery, now the flow's default) on placement seed 2
set place(seed) 2
