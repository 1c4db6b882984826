# Top settings

TOP_DESIGN ?= design.json
TOP_SDC := flow/constraints/rse_top_func.sdc
