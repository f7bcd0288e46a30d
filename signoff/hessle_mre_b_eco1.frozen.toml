# Written by hand until make eco-frozen writes this file from the ECO run's change list and report
# (scripts/eco_frozen.py); its exceptions list is empty, so [frozen] placement fails until then.
[frozen]
start = "build/hessle_mre_b/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "a functional ECO on the routed block: the list of removed and moved cells is written by make eco-frozen"
