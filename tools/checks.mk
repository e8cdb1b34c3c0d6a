# simulation for the project's own checks (scan shift of a netlist, four-state run of the rtl)

# units for the netlists and models that set none
SIM_UNITS = --timescale 1ns/1ps

# a netlist with the kit's cell models, whose timing checks and path delays are left out
SIM_NETLIST = -nospecify $(SIM_UNITS)

# the rtl in four states; SIM_NO_ASSERTIONS leaves out its assertions and the checks of unique and priority
SIM_RTL = $(SIM_UNITS)
SIM_NO_ASSERTIONS = --no-assert

# $(call simulation,top,sources,log,options): a shell command that compiles and runs at once; its status is
# 1 on $error, $fatal or a failed assertion
simulation = $(SIM) $(4) --top $(1) $(2) > $(3) 2>&1
