# Placement rules

# pad wide cells, scan flops and clock gates
source $::env(RULES_TCL)
apply_padding_rule
