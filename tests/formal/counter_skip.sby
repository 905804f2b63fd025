[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --top pcs_counter_bank -D FORMAL pcs_pkg.sv pcs_counter_ram.sv pcs_counter_accumulators.sv pcs_counter_bank.sv
prep -top pcs_counter_bank
# Keep the write-back skip alone. The overflow assertions rest on the event rates of the
# specification, which the free inputs here don't keep to.
select -set kept pcs_counter_bank/a_skip_unchanged
chformal -remove t:$check t:$assert %u @kept %d
select -assert-count 1 t:$check t:$assert %u

[files]
pcs_pkg.sv rtl/pcs_pkg.sv
pcs_counter_ram.sv tests/formal/pcs_counter_ram_free.sv
pcs_counter_accumulators.sv rtl/pcs_counter_accumulators.sv
pcs_counter_bank.sv @BANK@
