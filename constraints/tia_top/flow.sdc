# The flow reads a copy of this file from its results folder, so the mode file is found from the
# project root. Until the top is placed, its flow runs with the functional constraints alone.
source $::env(PROJECT_ROOT)/constraints/tia_top/func.sdc
