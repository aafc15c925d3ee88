# Sourced by eco_extract.tcl and eco.tcl once the extracted parasitics are read. The project's SDC counts
# the port budgets from the register nearest the clock's mean arrival (at_mean_arrival), and sign-off
# chooses that register again on the extracted layout. 5_route.sdc, which load_design reads, keeps the
# register that the tree's hook chose on estimated wires (column[1].column_sum/column[0], 599.9 ps late at
# the slow corner on run signoff-6's final database, where sign-off chose modulator/input_stage/
# term[0][165] at 605.2 ps): the ECO read +9.0 ps of setup and +12.0 ps of hold where sign-off read
# +3.7 and +10.5. Read again here, the SDC gave +2.2 and +10.5 on that database (both corners loaded, so
# the register is chosen for both; sign-off chooses for each corner alone).
proc count_port_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(SAIMAA_SDM_SDC)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
}
