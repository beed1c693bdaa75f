# ============================================================================
# launch.tcl : flow/spare_eco.py in a level's settings
# ============================================================================

exec openroad -python -no_init -no_splash -threads 2 -exit flow/spare_eco.py {*}$::env(ECO_ARGS) >@ stdout 2>@ stderr
