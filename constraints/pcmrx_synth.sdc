# =============================================================================
# pcmrx_synth.sdc
# Functional mode constraints for synthesis
# =============================================================================

set sdc_mode      func
set sdc_synthesis 1
source [file join [file dirname [info script]] pcmrx_common.sdc]
