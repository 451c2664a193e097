# Flow settings that size the core from the netlist at 50% utilization, in place of the frozen outline
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
