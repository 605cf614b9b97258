# Spare gates for the planted trial change

# The new next state of the format event is its old next state (the net on
# the register's D pin, reset included) and-ed with
# (ev_desc_count_zero != first_beat[62]) | (used_matrices[2] & used_matrices[9]).
# Every register drives only its inverted output QN.
register u_sequencer.ev_desc_format$_SDFF_PP0_

# Gate kinds, each taken from the nearest free spare
spare differ XOR2
spare both NOR2
spare next OA21

# Difference of the two registers, from their inverted outputs
connect differ/A u_sequencer.ev_desc_count_zero$_SDFF_PP0_/QN
connect differ/B u_sequencer.first_beat[62]$_DFFE_PP_/QN

# Both used_matrices bits set
connect both/A u_sequencer.used_matrices[2]$_DFFE_PP_/QN
connect both/B u_sequencer.used_matrices[9]$_DFFE_PP_/QN

# Old next state and-ed with either term
connect next/A1 differ/Y
connect next/A2 both/Y
connect next/B u_sequencer.ev_desc_format$_SDFF_PP0_/D
connect u_sequencer.ev_desc_format$_SDFF_PP0_/D next/Y
