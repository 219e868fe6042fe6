# Release 1.3 trial a3, on the flow of commit d7c554f:
# setup repair changes a few cells at a time, on failing paths alone
set recovery(few_cells) 1
# Run before area recovery became the flow's default
set repair(recover_power) 0
