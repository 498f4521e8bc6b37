# Bad input of make netlist_check: one instance pin moved to another net,
# and one instance's VSS pin on VDD
s/ _14389_ (\.A(_00001_),/ _14389_ (.A(_00002_),/
0,/\.VSS(VSS)/s//.VSS(VDD)/
