source constraints/engine_func.sdc
