# running in slave_gates/src/
read_slang --top slave_gates slave_gates.sv clock_reset.sv clock_divider.sv sync_cell.sv cells.v
prep -top slave_gates

hierarchy -smtcheck
rename -witness
write_jny -no-connections ../model/design.json
write_rtlil ../model/design.il
