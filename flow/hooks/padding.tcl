# Placement padding of the restricted kit

source $::env(KIT_PADDING_TCL)
