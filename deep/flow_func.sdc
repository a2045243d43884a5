# the base's functional constraints, then the derivative's own
source $::env(TRG_FUNC_SDC_BASE)
source $::env(TRG_DEEP_SDC)
