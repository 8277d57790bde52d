set sys_period 8.0
source constraints/func.sdc
