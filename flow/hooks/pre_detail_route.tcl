# Detailed route preparation

source $::env(KIT_PADDING_TCL)
