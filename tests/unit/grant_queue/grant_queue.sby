# the grant queue's head register holds the entry at the read pointer whenever the
# queue holds one: k-induction over the assertions under FORMAL in the RTL
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -D FORMAL dmr_grant_queue.sv --top dmr_grant_queue
prep -top dmr_grant_queue
async2sync

[files]
../../../rtl/dmr_grant_queue.sv
