# Taps of revision B0's change in A0's slice

# Nets by their names in A0's synthesized netlist. The A0 flow holds their
# drivers as synthesis made them from the repair behind the clock tree on,
# so that each net keeps its name and its cell. The slice's reset is found
# by its register in the change itself, because repair buffers it.
set tap_names [dict create \
  view_mask {
    u_match._0610_ u_match._0614_ u_match._0617_ u_match._0620_ u_match._0623_ u_match._0626_
    u_match._0629_ u_match._0632_ u_match._0635_ u_match._0638_ u_match._0641_ u_match._0644_
    u_match._0647_ u_match._0650_ u_match._0653_ u_match._0656_
  } \
  child_low {u_match._0579_ u_match._0569_ u_match._0584_ u_match._0576_} \
  child_high {u_match._0566_ u_match._0580_ u_match._0590_ u_match._0599_} \
  tag_equal u_match._1338_ \
  type_equal u_match._1409_ \
  not_filling u_match._1293_ \
  view_state_n {u_match._0239_ u_match._0240_} \
  first u_match._0611_ \
  keep u_match._1410_ \
  mismatch_d u_match._1516_ \
  mismatch_type u_match._1515_]
