# Written by flow/bump_sources.tcl from the top's power grid. Bumps on a 40 um pitch
# a rail on M9, as the plan gives under Floorplan.
[power]
sources.VDD = [["M9", 17.160, 12.151], ["M9", 17.160, 52.151], ["M9", 17.160, 92.151], ["M9", 17.160, 132.151], ["M9", 17.160, 172.151], ["M9", 57.160, 12.151], ["M9", 57.160, 52.151], ["M9", 57.160, 92.151], ["M9", 57.160, 132.151], ["M9", 57.160, 172.151], ["M9", 97.160, 12.151], ["M9", 97.160, 52.151], ["M9", 97.160, 92.151], ["M9", 97.160, 132.151], ["M9", 97.160, 172.151], ["M9", 137.160, 12.151], ["M9", 137.160, 52.151], ["M9", 137.160, 92.151], ["M9", 137.160, 132.151], ["M9", 137.160, 172.151], ["M9", 177.160, 12.151], ["M9", 177.160, 52.151], ["M9", 177.160, 92.151], ["M9", 177.160, 132.151], ["M9", 177.160, 172.151], ["M9", 217.160, 12.151], ["M9", 217.160, 52.151], ["M9", 217.160, 92.151], ["M9", 217.160, 132.151], ["M9", 217.160, 172.151], ["M9", 257.160, 12.151], ["M9", 257.160, 52.151], ["M9", 257.160, 92.151], ["M9", 257.160, 132.151], ["M9", 257.160, 172.151], ["M9", 297.160, 12.151], ["M9", 297.160, 52.151], ["M9", 297.160, 92.151], ["M9", 297.160, 132.151], ["M9", 297.160, 172.151], ["M9", 337.160, 12.151], ["M9", 337.160, 52.151], ["M9", 337.160, 92.151], ["M9", 337.160, 132.151], ["M9", 337.160, 172.151], ["M9", 377.160, 12.151], ["M9", 377.160, 52.151], ["M9", 377.160, 92.151], ["M9", 377.160, 132.151], ["M9", 377.160, 172.151], ["M9", 417.160, 12.151], ["M9", 417.160, 52.151], ["M9", 417.160, 92.151], ["M9", 417.160, 132.151], ["M9", 417.160, 172.151], ["M9", 457.160, 12.151], ["M9", 457.160, 52.151], ["M9", 457.160, 92.151], ["M9", 457.160, 132.151], ["M9", 457.160, 172.151], ["M9", 497.160, 12.151], ["M9", 497.160, 52.151], ["M9", 497.160, 92.151], ["M9", 497.160, 132.151], ["M9", 497.160, 172.151], ["M9", 537.160, 12.151], ["M9", 537.160, 52.151], ["M9", 537.160, 92.151], ["M9", 537.160, 132.151], ["M9", 537.160, 172.151], ["M9", 577.160, 12.151], ["M9", 577.160, 52.151], ["M9", 577.160, 92.151], ["M9", 577.160, 132.151], ["M9", 577.160, 172.151]]
sources.VSS = [["M9", 7.160, 12.151], ["M9", 7.160, 52.151], ["M9", 7.160, 92.151], ["M9", 7.160, 132.151], ["M9", 7.160, 172.151], ["M9", 47.160, 12.151], ["M9", 47.160, 52.151], ["M9", 47.160, 92.151], ["M9", 47.160, 132.151], ["M9", 47.160, 172.151], ["M9", 87.160, 12.151], ["M9", 87.160, 52.151], ["M9", 87.160, 92.151], ["M9", 87.160, 132.151], ["M9", 87.160, 172.151], ["M9", 127.160, 12.151], ["M9", 127.160, 52.151], ["M9", 127.160, 92.151], ["M9", 127.160, 132.151], ["M9", 127.160, 172.151], ["M9", 167.160, 12.151], ["M9", 167.160, 52.151], ["M9", 167.160, 92.151], ["M9", 167.160, 132.151], ["M9", 167.160, 172.151], ["M9", 207.160, 12.151], ["M9", 207.160, 52.151], ["M9", 207.160, 92.151], ["M9", 207.160, 132.151], ["M9", 207.160, 172.151], ["M9", 247.160, 12.151], ["M9", 247.160, 52.151], ["M9", 247.160, 92.151], ["M9", 247.160, 132.151], ["M9", 247.160, 172.151], ["M9", 287.160, 12.151], ["M9", 287.160, 52.151], ["M9", 287.160, 92.151], ["M9", 287.160, 132.151], ["M9", 287.160, 172.151], ["M9", 327.160, 12.151], ["M9", 327.160, 52.151], ["M9", 327.160, 92.151], ["M9", 327.160, 132.151], ["M9", 327.160, 172.151], ["M9", 367.160, 12.151], ["M9", 367.160, 52.151], ["M9", 367.160, 92.151], ["M9", 367.160, 132.151], ["M9", 367.160, 172.151], ["M9", 407.160, 12.151], ["M9", 407.160, 52.151], ["M9", 407.160, 92.151], ["M9", 407.160, 132.151], ["M9", 407.160, 172.151], ["M9", 447.160, 12.151], ["M9", 447.160, 52.151], ["M9", 447.160, 92.151], ["M9", 447.160, 132.151], ["M9", 447.160, 172.151], ["M9", 487.160, 12.151], ["M9", 487.160, 52.151], ["M9", 487.160, 92.151], ["M9", 487.160, 132.151], ["M9", 487.160, 172.151], ["M9", 527.160, 12.151], ["M9", 527.160, 52.151], ["M9", 527.160, 92.151], ["M9", 527.160, 132.151], ["M9", 527.160, 172.151], ["M9", 567.160, 12.151], ["M9", 567.160, 52.151], ["M9", 567.160, 92.151], ["M9", 567.160, 132.151], ["M9", 567.160, 172.151], ["M9", 607.160, 12.151], ["M9", 607.160, 52.151], ["M9", 607.160, 92.151], ["M9", 607.160, 132.151], ["M9", 607.160, 172.151]]
