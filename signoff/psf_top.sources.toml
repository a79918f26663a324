# Written by flow/bump_sources.tcl from the top's power grid. Bumps on a 40 um pitch
# a rail on M9, as the plan gives under Floorplan, each a 16 um pad fed along its strap.
[power]
sources.VDD = [["M9", 17.160, 4.151], ["M9", 17.160, 6.151], ["M9", 17.160, 8.151], ["M9", 17.160, 10.151], ["M9", 17.160, 12.151], ["M9", 17.160, 14.151], ["M9", 17.160, 16.151], ["M9", 17.160, 18.151], ["M9", 17.160, 20.151], ["M9", 17.160, 44.151], ["M9", 17.160, 46.151], ["M9", 17.160, 48.151], ["M9", 17.160, 50.151], ["M9", 17.160, 52.151], ["M9", 17.160, 54.151], ["M9", 17.160, 56.151], ["M9", 17.160, 58.151], ["M9", 17.160, 60.151], ["M9", 17.160, 84.151], ["M9", 17.160, 86.151], ["M9", 17.160, 88.151], ["M9", 17.160, 90.151], ["M9", 17.160, 92.151], ["M9", 17.160, 94.151], ["M9", 17.160, 96.151], ["M9", 17.160, 98.151], ["M9", 17.160, 100.151], ["M9", 17.160, 124.151], ["M9", 17.160, 126.151], ["M9", 17.160, 128.151], ["M9", 17.160, 130.151], ["M9", 17.160, 132.151], ["M9", 17.160, 134.151], ["M9", 17.160, 136.151], ["M9", 17.160, 138.151], ["M9", 17.160, 140.151], ["M9", 17.160, 164.151], ["M9", 17.160, 166.151], ["M9", 17.160, 168.151], ["M9", 17.160, 170.151], ["M9", 17.160, 172.151], ["M9", 17.160, 174.151], ["M9", 17.160, 176.151], ["M9", 17.160, 178.151], ["M9", 17.160, 180.151], ["M9", 57.160, 4.151], ["M9", 57.160, 6.151], ["M9", 57.160, 8.151], ["M9", 57.160, 10.151], ["M9", 57.160, 12.151], ["M9", 57.160, 14.151], ["M9", 57.160, 16.151], ["M9", 57.160, 18.151], ["M9", 57.160, 20.151], ["M9", 57.160, 44.151], ["M9", 57.160, 46.151], ["M9", 57.160, 48.151], ["M9", 57.160, 50.151], ["M9", 57.160, 52.151], ["M9", 57.160, 54.151], ["M9", 57.160, 56.151], ["M9", 57.160, 58.151], ["M9", 57.160, 60.151], ["M9", 57.160, 84.151], ["M9", 57.160, 86.151], ["M9", 57.160, 88.151], ["M9", 57.160, 90.151], ["M9", 57.160, 92.151], ["M9", 57.160, 94.151], ["M9", 57.160, 96.151], ["M9", 57.160, 98.151], ["M9", 57.160, 100.151], ["M9", 57.160, 124.151], ["M9", 57.160, 126.151], ["M9", 57.160, 128.151], ["M9", 57.160, 130.151], ["M9", 57.160, 132.151], ["M9", 57.160, 134.151], ["M9", 57.160, 136.151], ["M9", 57.160, 138.151], ["M9", 57.160, 140.151], ["M9", 57.160, 164.151], ["M9", 57.160, 166.151], ["M9", 57.160, 168.151], ["M9", 57.160, 170.151], ["M9", 57.160, 172.151], ["M9", 57.160, 174.151], ["M9", 57.160, 176.151], ["M9", 57.160, 178.151], ["M9", 57.160, 180.151], ["M9", 97.160, 4.151], ["M9", 97.160, 6.151], ["M9", 97.160, 8.151], ["M9", 97.160, 10.151], ["M9", 97.160, 12.151], ["M9", 97.160, 14.151], ["M9", 97.160, 16.151], ["M9", 97.160, 18.151], ["M9", 97.160, 20.151], ["M9", 97.160, 44.151], ["M9", 97.160, 46.151], ["M9", 97.160, 48.151], ["M9", 97.160, 50.151], ["M9", 97.160, 52.151], ["M9", 97.160, 54.151], ["M9", 97.160, 56.151], ["M9", 97.160, 58.151], ["M9", 97.160, 60.151], ["M9", 97.160, 84.151], ["M9", 97.160, 86.151], ["M9", 97.160, 88.151], ["M9", 97.160, 90.151], ["M9", 97.160, 92.151], ["M9", 97.160, 94.151], ["M9", 97.160, 96.151], ["M9", 97.160, 98.151], ["M9", 97.160, 100.151], ["M9", 97.160, 124.151], ["M9", 97.160, 126.151], ["M9", 97.160, 128.151], ["M9", 97.160, 130.151], ["M9", 97.160, 132.151], ["M9", 97.160, 134.151], ["M9", 97.160, 136.151], ["M9", 97.160, 138.151], ["M9", 97.160, 140.151], ["M9", 97.160, 164.151], ["M9", 97.160, 166.151], ["M9", 97.160, 168.151], ["M9", 97.160, 170.151], ["M9", 97.160, 172.151], ["M9", 97.160, 174.151], ["M9", 97.160, 176.151], ["M9", 97.160, 178.151], ["M9", 97.160, 180.151], ["M9", 137.160, 4.151], ["M9", 137.160, 6.151], ["M9", 137.160, 8.151], ["M9", 137.160, 10.151], ["M9", 137.160, 12.151], ["M9", 137.160, 14.151], ["M9", 137.160, 16.151], ["M9", 137.160, 18.151], ["M9", 137.160, 20.151], ["M9", 137.160, 44.151], ["M9", 137.160, 46.151], ["M9", 137.160, 48.151], ["M9", 137.160, 50.151], ["M9", 137.160, 52.151], ["M9", 137.160, 54.151], ["M9", 137.160, 56.151], ["M9", 137.160, 58.151], ["M9", 137.160, 60.151], ["M9", 137.160, 84.151], ["M9", 137.160, 86.151], ["M9", 137.160, 88.151], ["M9", 137.160, 90.151], ["M9", 137.160, 92.151], ["M9", 137.160, 94.151], ["M9", 137.160, 96.151], ["M9", 137.160, 98.151], ["M9", 137.160, 100.151], ["M9", 137.160, 124.151], ["M9", 137.160, 126.151], ["M9", 137.160, 128.151], ["M9", 137.160, 130.151], ["M9", 137.160, 132.151], ["M9", 137.160, 134.151], ["M9", 137.160, 136.151], ["M9", 137.160, 138.151], ["M9", 137.160, 140.151], ["M9", 137.160, 164.151], ["M9", 137.160, 166.151], ["M9", 137.160, 168.151], ["M9", 137.160, 170.151], ["M9", 137.160, 172.151], ["M9", 137.160, 174.151], ["M9", 137.160, 176.151], ["M9", 137.160, 178.151], ["M9", 137.160, 180.151], ["M9", 177.160, 4.151], ["M9", 177.160, 6.151], ["M9", 177.160, 8.151], ["M9", 177.160, 10.151], ["M9", 177.160, 12.151], ["M9", 177.160, 14.151], ["M9", 177.160, 16.151], ["M9", 177.160, 18.151], ["M9", 177.160, 20.151], ["M9", 177.160, 44.151], ["M9", 177.160, 46.151], ["M9", 177.160, 48.151], ["M9", 177.160, 50.151], ["M9", 177.160, 52.151], ["M9", 177.160, 54.151], ["M9", 177.160, 56.151], ["M9", 177.160, 58.151], ["M9", 177.160, 60.151], ["M9", 177.160, 84.151], ["M9", 177.160, 86.151], ["M9", 177.160, 88.151], ["M9", 177.160, 90.151], ["M9", 177.160, 92.151], ["M9", 177.160, 94.151], ["M9", 177.160, 96.151], ["M9", 177.160, 98.151], ["M9", 177.160, 100.151], ["M9", 177.160, 124.151], ["M9", 177.160, 126.151], ["M9", 177.160, 128.151], ["M9", 177.160, 130.151], ["M9", 177.160, 132.151], ["M9", 177.160, 134.151], ["M9", 177.160, 136.151], ["M9", 177.160, 138.151], ["M9", 177.160, 140.151], ["M9", 177.160, 164.151], ["M9", 177.160, 166.151], ["M9", 177.160, 168.151], ["M9", 177.160, 170.151], ["M9", 177.160, 172.151], ["M9", 177.160, 174.151], ["M9", 177.160, 176.151], ["M9", 177.160, 178.151], ["M9", 177.160, 180.151], ["M9", 217.160, 4.151], ["M9", 217.160, 6.151], ["M9", 217.160, 8.151], ["M9", 217.160, 10.151], ["M9", 217.160, 12.151], ["M9", 217.160, 14.151], ["M9", 217.160, 16.151], ["M9", 217.160, 18.151], ["M9", 217.160, 20.151], ["M9", 217.160, 44.151], ["M9", 217.160, 46.151], ["M9", 217.160, 48.151], ["M9", 217.160, 50.151], ["M9", 217.160, 52.151], ["M9", 217.160, 54.151], ["M9", 217.160, 56.151], ["M9", 217.160, 58.151], ["M9", 217.160, 60.151], ["M9", 217.160, 84.151], ["M9", 217.160, 86.151], ["M9", 217.160, 88.151], ["M9", 217.160, 90.151], ["M9", 217.160, 92.151], ["M9", 217.160, 94.151], ["M9", 217.160, 96.151], ["M9", 217.160, 98.151], ["M9", 217.160, 100.151], ["M9", 217.160, 124.151], ["M9", 217.160, 126.151], ["M9", 217.160, 128.151], ["M9", 217.160, 130.151], ["M9", 217.160, 132.151], ["M9", 217.160, 134.151], ["M9", 217.160, 136.151], ["M9", 217.160, 138.151], ["M9", 217.160, 140.151], ["M9", 217.160, 164.151], ["M9", 217.160, 166.151], ["M9", 217.160, 168.151], ["M9", 217.160, 170.151], ["M9", 217.160, 172.151], ["M9", 217.160, 174.151], ["M9", 217.160, 176.151], ["M9", 217.160, 178.151], ["M9", 217.160, 180.151], ["M9", 257.160, 4.151], ["M9", 257.160, 6.151], ["M9", 257.160, 8.151], ["M9", 257.160, 10.151], ["M9", 257.160, 12.151], ["M9", 257.160, 14.151], ["M9", 257.160, 16.151], ["M9", 257.160, 18.151], ["M9", 257.160, 20.151], ["M9", 257.160, 44.151], ["M9", 257.160, 46.151], ["M9", 257.160, 48.151], ["M9", 257.160, 50.151], ["M9", 257.160, 52.151], ["M9", 257.160, 54.151], ["M9", 257.160, 56.151], ["M9", 257.160, 58.151], ["M9", 257.160, 60.151], ["M9", 257.160, 84.151], ["M9", 257.160, 86.151], ["M9", 257.160, 88.151], ["M9", 257.160, 90.151], ["M9", 257.160, 92.151], ["M9", 257.160, 94.151], ["M9", 257.160, 96.151], ["M9", 257.160, 98.151], ["M9", 257.160, 100.151], ["M9", 257.160, 124.151], ["M9", 257.160, 126.151], ["M9", 257.160, 128.151], ["M9", 257.160, 130.151], ["M9", 257.160, 132.151], ["M9", 257.160, 134.151], ["M9", 257.160, 136.151], ["M9", 257.160, 138.151], ["M9", 257.160, 140.151], ["M9", 257.160, 164.151], ["M9", 257.160, 166.151], ["M9", 257.160, 168.151], ["M9", 257.160, 170.151], ["M9", 257.160, 172.151], ["M9", 257.160, 174.151], ["M9", 257.160, 176.151], ["M9", 257.160, 178.151], ["M9", 257.160, 180.151], ["M9", 297.160, 4.151], ["M9", 297.160, 6.151], ["M9", 297.160, 8.151], ["M9", 297.160, 10.151], ["M9", 297.160, 12.151], ["M9", 297.160, 14.151], ["M9", 297.160, 16.151], ["M9", 297.160, 18.151], ["M9", 297.160, 20.151], ["M9", 297.160, 44.151], ["M9", 297.160, 46.151], ["M9", 297.160, 48.151], ["M9", 297.160, 50.151], ["M9", 297.160, 52.151], ["M9", 297.160, 54.151], ["M9", 297.160, 56.151], ["M9", 297.160, 58.151], ["M9", 297.160, 60.151], ["M9", 297.160, 84.151], ["M9", 297.160, 86.151], ["M9", 297.160, 88.151], ["M9", 297.160, 90.151], ["M9", 297.160, 92.151], ["M9", 297.160, 94.151], ["M9", 297.160, 96.151], ["M9", 297.160, 98.151], ["M9", 297.160, 100.151], ["M9", 297.160, 124.151], ["M9", 297.160, 126.151], ["M9", 297.160, 128.151], ["M9", 297.160, 130.151], ["M9", 297.160, 132.151], ["M9", 297.160, 134.151], ["M9", 297.160, 136.151], ["M9", 297.160, 138.151], ["M9", 297.160, 140.151], ["M9", 297.160, 164.151], ["M9", 297.160, 166.151], ["M9", 297.160, 168.151], ["M9", 297.160, 170.151], ["M9", 297.160, 172.151], ["M9", 297.160, 174.151], ["M9", 297.160, 176.151], ["M9", 297.160, 178.151], ["M9", 297.160, 180.151], ["M9", 337.160, 4.151], ["M9", 337.160, 6.151], ["M9", 337.160, 8.151], ["M9", 337.160, 10.151], ["M9", 337.160, 12.151], ["M9", 337.160, 14.151], ["M9", 337.160, 16.151], ["M9", 337.160, 18.151], ["M9", 337.160, 20.151], ["M9", 337.160, 44.151], ["M9", 337.160, 46.151], ["M9", 337.160, 48.151], ["M9", 337.160, 50.151], ["M9", 337.160, 52.151], ["M9", 337.160, 54.151], ["M9", 337.160, 56.151], ["M9", 337.160, 58.151], ["M9", 337.160, 60.151], ["M9", 337.160, 84.151], ["M9", 337.160, 86.151], ["M9", 337.160, 88.151], ["M9", 337.160, 90.151], ["M9", 337.160, 92.151], ["M9", 337.160, 94.151], ["M9", 337.160, 96.151], ["M9", 337.160, 98.151], ["M9", 337.160, 100.151], ["M9", 337.160, 124.151], ["M9", 337.160, 126.151], ["M9", 337.160, 128.151], ["M9", 337.160, 130.151], ["M9", 337.160, 132.151], ["M9", 337.160, 134.151], ["M9", 337.160, 136.151], ["M9", 337.160, 138.151], ["M9", 337.160, 140.151], ["M9", 337.160, 164.151], ["M9", 337.160, 166.151], ["M9", 337.160, 168.151], ["M9", 337.160, 170.151], ["M9", 337.160, 172.151], ["M9", 337.160, 174.151], ["M9", 337.160, 176.151], ["M9", 337.160, 178.151], ["M9", 337.160, 180.151], ["M9", 377.160, 4.151], ["M9", 377.160, 6.151], ["M9", 377.160, 8.151], ["M9", 377.160, 10.151], ["M9", 377.160, 12.151], ["M9", 377.160, 14.151], ["M9", 377.160, 16.151], ["M9", 377.160, 18.151], ["M9", 377.160, 20.151], ["M9", 377.160, 44.151], ["M9", 377.160, 46.151], ["M9", 377.160, 48.151], ["M9", 377.160, 50.151], ["M9", 377.160, 52.151], ["M9", 377.160, 54.151], ["M9", 377.160, 56.151], ["M9", 377.160, 58.151], ["M9", 377.160, 60.151], ["M9", 377.160, 84.151], ["M9", 377.160, 86.151], ["M9", 377.160, 88.151], ["M9", 377.160, 90.151], ["M9", 377.160, 92.151], ["M9", 377.160, 94.151], ["M9", 377.160, 96.151], ["M9", 377.160, 98.151], ["M9", 377.160, 100.151], ["M9", 377.160, 124.151], ["M9", 377.160, 126.151], ["M9", 377.160, 128.151], ["M9", 377.160, 130.151], ["M9", 377.160, 132.151], ["M9", 377.160, 134.151], ["M9", 377.160, 136.151], ["M9", 377.160, 138.151], ["M9", 377.160, 140.151], ["M9", 377.160, 164.151], ["M9", 377.160, 166.151], ["M9", 377.160, 168.151], ["M9", 377.160, 170.151], ["M9", 377.160, 172.151], ["M9", 377.160, 174.151], ["M9", 377.160, 176.151], ["M9", 377.160, 178.151], ["M9", 377.160, 180.151], ["M9", 417.160, 4.151], ["M9", 417.160, 6.151], ["M9", 417.160, 8.151], ["M9", 417.160, 10.151], ["M9", 417.160, 12.151], ["M9", 417.160, 14.151], ["M9", 417.160, 16.151], ["M9", 417.160, 18.151], ["M9", 417.160, 20.151], ["M9", 417.160, 44.151], ["M9", 417.160, 46.151], ["M9", 417.160, 48.151], ["M9", 417.160, 50.151], ["M9", 417.160, 52.151], ["M9", 417.160, 54.151], ["M9", 417.160, 56.151], ["M9", 417.160, 58.151], ["M9", 417.160, 60.151], ["M9", 417.160, 84.151], ["M9", 417.160, 86.151], ["M9", 417.160, 88.151], ["M9", 417.160, 90.151], ["M9", 417.160, 92.151], ["M9", 417.160, 94.151], ["M9", 417.160, 96.151], ["M9", 417.160, 98.151], ["M9", 417.160, 100.151], ["M9", 417.160, 124.151], ["M9", 417.160, 126.151], ["M9", 417.160, 128.151], ["M9", 417.160, 130.151], ["M9", 417.160, 132.151], ["M9", 417.160, 134.151], ["M9", 417.160, 136.151], ["M9", 417.160, 138.151], ["M9", 417.160, 140.151], ["M9", 417.160, 164.151], ["M9", 417.160, 166.151], ["M9", 417.160, 168.151], ["M9", 417.160, 170.151], ["M9", 417.160, 172.151], ["M9", 417.160, 174.151], ["M9", 417.160, 176.151], ["M9", 417.160, 178.151], ["M9", 417.160, 180.151], ["M9", 457.160, 4.151], ["M9", 457.160, 6.151], ["M9", 457.160, 8.151], ["M9", 457.160, 10.151], ["M9", 457.160, 12.151], ["M9", 457.160, 14.151], ["M9", 457.160, 16.151], ["M9", 457.160, 18.151], ["M9", 457.160, 20.151], ["M9", 457.160, 44.151], ["M9", 457.160, 46.151], ["M9", 457.160, 48.151], ["M9", 457.160, 50.151], ["M9", 457.160, 52.151], ["M9", 457.160, 54.151], ["M9", 457.160, 56.151], ["M9", 457.160, 58.151], ["M9", 457.160, 60.151], ["M9", 457.160, 84.151], ["M9", 457.160, 86.151], ["M9", 457.160, 88.151], ["M9", 457.160, 90.151], ["M9", 457.160, 92.151], ["M9", 457.160, 94.151], ["M9", 457.160, 96.151], ["M9", 457.160, 98.151], ["M9", 457.160, 100.151], ["M9", 457.160, 124.151], ["M9", 457.160, 126.151], ["M9", 457.160, 128.151], ["M9", 457.160, 130.151], ["M9", 457.160, 132.151], ["M9", 457.160, 134.151], ["M9", 457.160, 136.151], ["M9", 457.160, 138.151], ["M9", 457.160, 140.151], ["M9", 457.160, 164.151], ["M9", 457.160, 166.151], ["M9", 457.160, 168.151], ["M9", 457.160, 170.151], ["M9", 457.160, 172.151], ["M9", 457.160, 174.151], ["M9", 457.160, 176.151], ["M9", 457.160, 178.151], ["M9", 457.160, 180.151], ["M9", 497.160, 4.151], ["M9", 497.160, 6.151], ["M9", 497.160, 8.151], ["M9", 497.160, 10.151], ["M9", 497.160, 12.151], ["M9", 497.160, 14.151], ["M9", 497.160, 16.151], ["M9", 497.160, 18.151], ["M9", 497.160, 20.151], ["M9", 497.160, 44.151], ["M9", 497.160, 46.151], ["M9", 497.160, 48.151], ["M9", 497.160, 50.151], ["M9", 497.160, 52.151], ["M9", 497.160, 54.151], ["M9", 497.160, 56.151], ["M9", 497.160, 58.151], ["M9", 497.160, 60.151], ["M9", 497.160, 84.151], ["M9", 497.160, 86.151], ["M9", 497.160, 88.151], ["M9", 497.160, 90.151], ["M9", 497.160, 92.151], ["M9", 497.160, 94.151], ["M9", 497.160, 96.151], ["M9", 497.160, 98.151], ["M9", 497.160, 100.151], ["M9", 497.160, 124.151], ["M9", 497.160, 126.151], ["M9", 497.160, 128.151], ["M9", 497.160, 130.151], ["M9", 497.160, 132.151], ["M9", 497.160, 134.151], ["M9", 497.160, 136.151], ["M9", 497.160, 138.151], ["M9", 497.160, 140.151], ["M9", 497.160, 164.151], ["M9", 497.160, 166.151], ["M9", 497.160, 168.151], ["M9", 497.160, 170.151], ["M9", 497.160, 172.151], ["M9", 497.160, 174.151], ["M9", 497.160, 176.151], ["M9", 497.160, 178.151], ["M9", 497.160, 180.151], ["M9", 537.160, 4.151], ["M9", 537.160, 6.151], ["M9", 537.160, 8.151], ["M9", 537.160, 10.151], ["M9", 537.160, 12.151], ["M9", 537.160, 14.151], ["M9", 537.160, 16.151], ["M9", 537.160, 18.151], ["M9", 537.160, 20.151], ["M9", 537.160, 44.151], ["M9", 537.160, 46.151], ["M9", 537.160, 48.151], ["M9", 537.160, 50.151], ["M9", 537.160, 52.151], ["M9", 537.160, 54.151], ["M9", 537.160, 56.151], ["M9", 537.160, 58.151], ["M9", 537.160, 60.151], ["M9", 537.160, 84.151], ["M9", 537.160, 86.151], ["M9", 537.160, 88.151], ["M9", 537.160, 90.151], ["M9", 537.160, 92.151], ["M9", 537.160, 94.151], ["M9", 537.160, 96.151], ["M9", 537.160, 98.151], ["M9", 537.160, 100.151], ["M9", 537.160, 124.151], ["M9", 537.160, 126.151], ["M9", 537.160, 128.151], ["M9", 537.160, 130.151], ["M9", 537.160, 132.151], ["M9", 537.160, 134.151], ["M9", 537.160, 136.151], ["M9", 537.160, 138.151], ["M9", 537.160, 140.151], ["M9", 537.160, 164.151], ["M9", 537.160, 166.151], ["M9", 537.160, 168.151], ["M9", 537.160, 170.151], ["M9", 537.160, 172.151], ["M9", 537.160, 174.151], ["M9", 537.160, 176.151], ["M9", 537.160, 178.151], ["M9", 537.160, 180.151], ["M9", 577.160, 4.151], ["M9", 577.160, 6.151], ["M9", 577.160, 8.151], ["M9", 577.160, 10.151], ["M9", 577.160, 12.151], ["M9", 577.160, 14.151], ["M9", 577.160, 16.151], ["M9", 577.160, 18.151], ["M9", 577.160, 20.151], ["M9", 577.160, 44.151], ["M9", 577.160, 46.151], ["M9", 577.160, 48.151], ["M9", 577.160, 50.151], ["M9", 577.160, 52.151], ["M9", 577.160, 54.151], ["M9", 577.160, 56.151], ["M9", 577.160, 58.151], ["M9", 577.160, 60.151], ["M9", 577.160, 84.151], ["M9", 577.160, 86.151], ["M9", 577.160, 88.151], ["M9", 577.160, 90.151], ["M9", 577.160, 92.151], ["M9", 577.160, 94.151], ["M9", 577.160, 96.151], ["M9", 577.160, 98.151], ["M9", 577.160, 100.151], ["M9", 577.160, 124.151], ["M9", 577.160, 126.151], ["M9", 577.160, 128.151], ["M9", 577.160, 130.151], ["M9", 577.160, 132.151], ["M9", 577.160, 134.151], ["M9", 577.160, 136.151], ["M9", 577.160, 138.151], ["M9", 577.160, 140.151], ["M9", 577.160, 164.151], ["M9", 577.160, 166.151], ["M9", 577.160, 168.151], ["M9", 577.160, 170.151], ["M9", 577.160, 172.151], ["M9", 577.160, 174.151], ["M9", 577.160, 176.151], ["M9", 577.160, 178.151], ["M9", 577.160, 180.151]]
sources.VSS = [["M9", 7.160, 4.151], ["M9", 7.160, 6.151], ["M9", 7.160, 8.151], ["M9", 7.160, 10.151], ["M9", 7.160, 12.151], ["M9", 7.160, 14.151], ["M9", 7.160, 16.151], ["M9", 7.160, 18.151], ["M9", 7.160, 20.151], ["M9", 7.160, 44.151], ["M9", 7.160, 46.151], ["M9", 7.160, 48.151], ["M9", 7.160, 50.151], ["M9", 7.160, 52.151], ["M9", 7.160, 54.151], ["M9", 7.160, 56.151], ["M9", 7.160, 58.151], ["M9", 7.160, 60.151], ["M9", 7.160, 84.151], ["M9", 7.160, 86.151], ["M9", 7.160, 88.151], ["M9", 7.160, 90.151], ["M9", 7.160, 92.151], ["M9", 7.160, 94.151], ["M9", 7.160, 96.151], ["M9", 7.160, 98.151], ["M9", 7.160, 100.151], ["M9", 7.160, 124.151], ["M9", 7.160, 126.151], ["M9", 7.160, 128.151], ["M9", 7.160, 130.151], ["M9", 7.160, 132.151], ["M9", 7.160, 134.151], ["M9", 7.160, 136.151], ["M9", 7.160, 138.151], ["M9", 7.160, 140.151], ["M9", 7.160, 164.151], ["M9", 7.160, 166.151], ["M9", 7.160, 168.151], ["M9", 7.160, 170.151], ["M9", 7.160, 172.151], ["M9", 7.160, 174.151], ["M9", 7.160, 176.151], ["M9", 7.160, 178.151], ["M9", 7.160, 180.151], ["M9", 47.160, 4.151], ["M9", 47.160, 6.151], ["M9", 47.160, 8.151], ["M9", 47.160, 10.151], ["M9", 47.160, 12.151], ["M9", 47.160, 14.151], ["M9", 47.160, 16.151], ["M9", 47.160, 18.151], ["M9", 47.160, 20.151], ["M9", 47.160, 44.151], ["M9", 47.160, 46.151], ["M9", 47.160, 48.151], ["M9", 47.160, 50.151], ["M9", 47.160, 52.151], ["M9", 47.160, 54.151], ["M9", 47.160, 56.151], ["M9", 47.160, 58.151], ["M9", 47.160, 60.151], ["M9", 47.160, 84.151], ["M9", 47.160, 86.151], ["M9", 47.160, 88.151], ["M9", 47.160, 90.151], ["M9", 47.160, 92.151], ["M9", 47.160, 94.151], ["M9", 47.160, 96.151], ["M9", 47.160, 98.151], ["M9", 47.160, 100.151], ["M9", 47.160, 124.151], ["M9", 47.160, 126.151], ["M9", 47.160, 128.151], ["M9", 47.160, 130.151], ["M9", 47.160, 132.151], ["M9", 47.160, 134.151], ["M9", 47.160, 136.151], ["M9", 47.160, 138.151], ["M9", 47.160, 140.151], ["M9", 47.160, 164.151], ["M9", 47.160, 166.151], ["M9", 47.160, 168.151], ["M9", 47.160, 170.151], ["M9", 47.160, 172.151], ["M9", 47.160, 174.151], ["M9", 47.160, 176.151], ["M9", 47.160, 178.151], ["M9", 47.160, 180.151], ["M9", 87.160, 4.151], ["M9", 87.160, 6.151], ["M9", 87.160, 8.151], ["M9", 87.160, 10.151], ["M9", 87.160, 12.151], ["M9", 87.160, 14.151], ["M9", 87.160, 16.151], ["M9", 87.160, 18.151], ["M9", 87.160, 20.151], ["M9", 87.160, 44.151], ["M9", 87.160, 46.151], ["M9", 87.160, 48.151], ["M9", 87.160, 50.151], ["M9", 87.160, 52.151], ["M9", 87.160, 54.151], ["M9", 87.160, 56.151], ["M9", 87.160, 58.151], ["M9", 87.160, 60.151], ["M9", 87.160, 84.151], ["M9", 87.160, 86.151], ["M9", 87.160, 88.151], ["M9", 87.160, 90.151], ["M9", 87.160, 92.151], ["M9", 87.160, 94.151], ["M9", 87.160, 96.151], ["M9", 87.160, 98.151], ["M9", 87.160, 100.151], ["M9", 87.160, 124.151], ["M9", 87.160, 126.151], ["M9", 87.160, 128.151], ["M9", 87.160, 130.151], ["M9", 87.160, 132.151], ["M9", 87.160, 134.151], ["M9", 87.160, 136.151], ["M9", 87.160, 138.151], ["M9", 87.160, 140.151], ["M9", 87.160, 164.151], ["M9", 87.160, 166.151], ["M9", 87.160, 168.151], ["M9", 87.160, 170.151], ["M9", 87.160, 172.151], ["M9", 87.160, 174.151], ["M9", 87.160, 176.151], ["M9", 87.160, 178.151], ["M9", 87.160, 180.151], ["M9", 127.160, 4.151], ["M9", 127.160, 6.151], ["M9", 127.160, 8.151], ["M9", 127.160, 10.151], ["M9", 127.160, 12.151], ["M9", 127.160, 14.151], ["M9", 127.160, 16.151], ["M9", 127.160, 18.151], ["M9", 127.160, 20.151], ["M9", 127.160, 44.151], ["M9", 127.160, 46.151], ["M9", 127.160, 48.151], ["M9", 127.160, 50.151], ["M9", 127.160, 52.151], ["M9", 127.160, 54.151], ["M9", 127.160, 56.151], ["M9", 127.160, 58.151], ["M9", 127.160, 60.151], ["M9", 127.160, 84.151], ["M9", 127.160, 86.151], ["M9", 127.160, 88.151], ["M9", 127.160, 90.151], ["M9", 127.160, 92.151], ["M9", 127.160, 94.151], ["M9", 127.160, 96.151], ["M9", 127.160, 98.151], ["M9", 127.160, 100.151], ["M9", 127.160, 124.151], ["M9", 127.160, 126.151], ["M9", 127.160, 128.151], ["M9", 127.160, 130.151], ["M9", 127.160, 132.151], ["M9", 127.160, 134.151], ["M9", 127.160, 136.151], ["M9", 127.160, 138.151], ["M9", 127.160, 140.151], ["M9", 127.160, 164.151], ["M9", 127.160, 166.151], ["M9", 127.160, 168.151], ["M9", 127.160, 170.151], ["M9", 127.160, 172.151], ["M9", 127.160, 174.151], ["M9", 127.160, 176.151], ["M9", 127.160, 178.151], ["M9", 127.160, 180.151], ["M9", 167.160, 4.151], ["M9", 167.160, 6.151], ["M9", 167.160, 8.151], ["M9", 167.160, 10.151], ["M9", 167.160, 12.151], ["M9", 167.160, 14.151], ["M9", 167.160, 16.151], ["M9", 167.160, 18.151], ["M9", 167.160, 20.151], ["M9", 167.160, 44.151], ["M9", 167.160, 46.151], ["M9", 167.160, 48.151], ["M9", 167.160, 50.151], ["M9", 167.160, 52.151], ["M9", 167.160, 54.151], ["M9", 167.160, 56.151], ["M9", 167.160, 58.151], ["M9", 167.160, 60.151], ["M9", 167.160, 84.151], ["M9", 167.160, 86.151], ["M9", 167.160, 88.151], ["M9", 167.160, 90.151], ["M9", 167.160, 92.151], ["M9", 167.160, 94.151], ["M9", 167.160, 96.151], ["M9", 167.160, 98.151], ["M9", 167.160, 100.151], ["M9", 167.160, 124.151], ["M9", 167.160, 126.151], ["M9", 167.160, 128.151], ["M9", 167.160, 130.151], ["M9", 167.160, 132.151], ["M9", 167.160, 134.151], ["M9", 167.160, 136.151], ["M9", 167.160, 138.151], ["M9", 167.160, 140.151], ["M9", 167.160, 164.151], ["M9", 167.160, 166.151], ["M9", 167.160, 168.151], ["M9", 167.160, 170.151], ["M9", 167.160, 172.151], ["M9", 167.160, 174.151], ["M9", 167.160, 176.151], ["M9", 167.160, 178.151], ["M9", 167.160, 180.151], ["M9", 207.160, 4.151], ["M9", 207.160, 6.151], ["M9", 207.160, 8.151], ["M9", 207.160, 10.151], ["M9", 207.160, 12.151], ["M9", 207.160, 14.151], ["M9", 207.160, 16.151], ["M9", 207.160, 18.151], ["M9", 207.160, 20.151], ["M9", 207.160, 44.151], ["M9", 207.160, 46.151], ["M9", 207.160, 48.151], ["M9", 207.160, 50.151], ["M9", 207.160, 52.151], ["M9", 207.160, 54.151], ["M9", 207.160, 56.151], ["M9", 207.160, 58.151], ["M9", 207.160, 60.151], ["M9", 207.160, 84.151], ["M9", 207.160, 86.151], ["M9", 207.160, 88.151], ["M9", 207.160, 90.151], ["M9", 207.160, 92.151], ["M9", 207.160, 94.151], ["M9", 207.160, 96.151], ["M9", 207.160, 98.151], ["M9", 207.160, 100.151], ["M9", 207.160, 124.151], ["M9", 207.160, 126.151], ["M9", 207.160, 128.151], ["M9", 207.160, 130.151], ["M9", 207.160, 132.151], ["M9", 207.160, 134.151], ["M9", 207.160, 136.151], ["M9", 207.160, 138.151], ["M9", 207.160, 140.151], ["M9", 207.160, 164.151], ["M9", 207.160, 166.151], ["M9", 207.160, 168.151], ["M9", 207.160, 170.151], ["M9", 207.160, 172.151], ["M9", 207.160, 174.151], ["M9", 207.160, 176.151], ["M9", 207.160, 178.151], ["M9", 207.160, 180.151], ["M9", 247.160, 4.151], ["M9", 247.160, 6.151], ["M9", 247.160, 8.151], ["M9", 247.160, 10.151], ["M9", 247.160, 12.151], ["M9", 247.160, 14.151], ["M9", 247.160, 16.151], ["M9", 247.160, 18.151], ["M9", 247.160, 20.151], ["M9", 247.160, 44.151], ["M9", 247.160, 46.151], ["M9", 247.160, 48.151], ["M9", 247.160, 50.151], ["M9", 247.160, 52.151], ["M9", 247.160, 54.151], ["M9", 247.160, 56.151], ["M9", 247.160, 58.151], ["M9", 247.160, 60.151], ["M9", 247.160, 84.151], ["M9", 247.160, 86.151], ["M9", 247.160, 88.151], ["M9", 247.160, 90.151], ["M9", 247.160, 92.151], ["M9", 247.160, 94.151], ["M9", 247.160, 96.151], ["M9", 247.160, 98.151], ["M9", 247.160, 100.151], ["M9", 247.160, 124.151], ["M9", 247.160, 126.151], ["M9", 247.160, 128.151], ["M9", 247.160, 130.151], ["M9", 247.160, 132.151], ["M9", 247.160, 134.151], ["M9", 247.160, 136.151], ["M9", 247.160, 138.151], ["M9", 247.160, 140.151], ["M9", 247.160, 164.151], ["M9", 247.160, 166.151], ["M9", 247.160, 168.151], ["M9", 247.160, 170.151], ["M9", 247.160, 172.151], ["M9", 247.160, 174.151], ["M9", 247.160, 176.151], ["M9", 247.160, 178.151], ["M9", 247.160, 180.151], ["M9", 287.160, 4.151], ["M9", 287.160, 6.151], ["M9", 287.160, 8.151], ["M9", 287.160, 10.151], ["M9", 287.160, 12.151], ["M9", 287.160, 14.151], ["M9", 287.160, 16.151], ["M9", 287.160, 18.151], ["M9", 287.160, 20.151], ["M9", 287.160, 44.151], ["M9", 287.160, 46.151], ["M9", 287.160, 48.151], ["M9", 287.160, 50.151], ["M9", 287.160, 52.151], ["M9", 287.160, 54.151], ["M9", 287.160, 56.151], ["M9", 287.160, 58.151], ["M9", 287.160, 60.151], ["M9", 287.160, 84.151], ["M9", 287.160, 86.151], ["M9", 287.160, 88.151], ["M9", 287.160, 90.151], ["M9", 287.160, 92.151], ["M9", 287.160, 94.151], ["M9", 287.160, 96.151], ["M9", 287.160, 98.151], ["M9", 287.160, 100.151], ["M9", 287.160, 124.151], ["M9", 287.160, 126.151], ["M9", 287.160, 128.151], ["M9", 287.160, 130.151], ["M9", 287.160, 132.151], ["M9", 287.160, 134.151], ["M9", 287.160, 136.151], ["M9", 287.160, 138.151], ["M9", 287.160, 140.151], ["M9", 287.160, 164.151], ["M9", 287.160, 166.151], ["M9", 287.160, 168.151], ["M9", 287.160, 170.151], ["M9", 287.160, 172.151], ["M9", 287.160, 174.151], ["M9", 287.160, 176.151], ["M9", 287.160, 178.151], ["M9", 287.160, 180.151], ["M9", 327.160, 4.151], ["M9", 327.160, 6.151], ["M9", 327.160, 8.151], ["M9", 327.160, 10.151], ["M9", 327.160, 12.151], ["M9", 327.160, 14.151], ["M9", 327.160, 16.151], ["M9", 327.160, 18.151], ["M9", 327.160, 20.151], ["M9", 327.160, 44.151], ["M9", 327.160, 46.151], ["M9", 327.160, 48.151], ["M9", 327.160, 50.151], ["M9", 327.160, 52.151], ["M9", 327.160, 54.151], ["M9", 327.160, 56.151], ["M9", 327.160, 58.151], ["M9", 327.160, 60.151], ["M9", 327.160, 84.151], ["M9", 327.160, 86.151], ["M9", 327.160, 88.151], ["M9", 327.160, 90.151], ["M9", 327.160, 92.151], ["M9", 327.160, 94.151], ["M9", 327.160, 96.151], ["M9", 327.160, 98.151], ["M9", 327.160, 100.151], ["M9", 327.160, 124.151], ["M9", 327.160, 126.151], ["M9", 327.160, 128.151], ["M9", 327.160, 130.151], ["M9", 327.160, 132.151], ["M9", 327.160, 134.151], ["M9", 327.160, 136.151], ["M9", 327.160, 138.151], ["M9", 327.160, 140.151], ["M9", 327.160, 164.151], ["M9", 327.160, 166.151], ["M9", 327.160, 168.151], ["M9", 327.160, 170.151], ["M9", 327.160, 172.151], ["M9", 327.160, 174.151], ["M9", 327.160, 176.151], ["M9", 327.160, 178.151], ["M9", 327.160, 180.151], ["M9", 367.160, 4.151], ["M9", 367.160, 6.151], ["M9", 367.160, 8.151], ["M9", 367.160, 10.151], ["M9", 367.160, 12.151], ["M9", 367.160, 14.151], ["M9", 367.160, 16.151], ["M9", 367.160, 18.151], ["M9", 367.160, 20.151], ["M9", 367.160, 44.151], ["M9", 367.160, 46.151], ["M9", 367.160, 48.151], ["M9", 367.160, 50.151], ["M9", 367.160, 52.151], ["M9", 367.160, 54.151], ["M9", 367.160, 56.151], ["M9", 367.160, 58.151], ["M9", 367.160, 60.151], ["M9", 367.160, 84.151], ["M9", 367.160, 86.151], ["M9", 367.160, 88.151], ["M9", 367.160, 90.151], ["M9", 367.160, 92.151], ["M9", 367.160, 94.151], ["M9", 367.160, 96.151], ["M9", 367.160, 98.151], ["M9", 367.160, 100.151], ["M9", 367.160, 124.151], ["M9", 367.160, 126.151], ["M9", 367.160, 128.151], ["M9", 367.160, 130.151], ["M9", 367.160, 132.151], ["M9", 367.160, 134.151], ["M9", 367.160, 136.151], ["M9", 367.160, 138.151], ["M9", 367.160, 140.151], ["M9", 367.160, 164.151], ["M9", 367.160, 166.151], ["M9", 367.160, 168.151], ["M9", 367.160, 170.151], ["M9", 367.160, 172.151], ["M9", 367.160, 174.151], ["M9", 367.160, 176.151], ["M9", 367.160, 178.151], ["M9", 367.160, 180.151], ["M9", 407.160, 4.151], ["M9", 407.160, 6.151], ["M9", 407.160, 8.151], ["M9", 407.160, 10.151], ["M9", 407.160, 12.151], ["M9", 407.160, 14.151], ["M9", 407.160, 16.151], ["M9", 407.160, 18.151], ["M9", 407.160, 20.151], ["M9", 407.160, 44.151], ["M9", 407.160, 46.151], ["M9", 407.160, 48.151], ["M9", 407.160, 50.151], ["M9", 407.160, 52.151], ["M9", 407.160, 54.151], ["M9", 407.160, 56.151], ["M9", 407.160, 58.151], ["M9", 407.160, 60.151], ["M9", 407.160, 84.151], ["M9", 407.160, 86.151], ["M9", 407.160, 88.151], ["M9", 407.160, 90.151], ["M9", 407.160, 92.151], ["M9", 407.160, 94.151], ["M9", 407.160, 96.151], ["M9", 407.160, 98.151], ["M9", 407.160, 100.151], ["M9", 407.160, 124.151], ["M9", 407.160, 126.151], ["M9", 407.160, 128.151], ["M9", 407.160, 130.151], ["M9", 407.160, 132.151], ["M9", 407.160, 134.151], ["M9", 407.160, 136.151], ["M9", 407.160, 138.151], ["M9", 407.160, 140.151], ["M9", 407.160, 164.151], ["M9", 407.160, 166.151], ["M9", 407.160, 168.151], ["M9", 407.160, 170.151], ["M9", 407.160, 172.151], ["M9", 407.160, 174.151], ["M9", 407.160, 176.151], ["M9", 407.160, 178.151], ["M9", 407.160, 180.151], ["M9", 447.160, 4.151], ["M9", 447.160, 6.151], ["M9", 447.160, 8.151], ["M9", 447.160, 10.151], ["M9", 447.160, 12.151], ["M9", 447.160, 14.151], ["M9", 447.160, 16.151], ["M9", 447.160, 18.151], ["M9", 447.160, 20.151], ["M9", 447.160, 44.151], ["M9", 447.160, 46.151], ["M9", 447.160, 48.151], ["M9", 447.160, 50.151], ["M9", 447.160, 52.151], ["M9", 447.160, 54.151], ["M9", 447.160, 56.151], ["M9", 447.160, 58.151], ["M9", 447.160, 60.151], ["M9", 447.160, 84.151], ["M9", 447.160, 86.151], ["M9", 447.160, 88.151], ["M9", 447.160, 90.151], ["M9", 447.160, 92.151], ["M9", 447.160, 94.151], ["M9", 447.160, 96.151], ["M9", 447.160, 98.151], ["M9", 447.160, 100.151], ["M9", 447.160, 124.151], ["M9", 447.160, 126.151], ["M9", 447.160, 128.151], ["M9", 447.160, 130.151], ["M9", 447.160, 132.151], ["M9", 447.160, 134.151], ["M9", 447.160, 136.151], ["M9", 447.160, 138.151], ["M9", 447.160, 140.151], ["M9", 447.160, 164.151], ["M9", 447.160, 166.151], ["M9", 447.160, 168.151], ["M9", 447.160, 170.151], ["M9", 447.160, 172.151], ["M9", 447.160, 174.151], ["M9", 447.160, 176.151], ["M9", 447.160, 178.151], ["M9", 447.160, 180.151], ["M9", 487.160, 4.151], ["M9", 487.160, 6.151], ["M9", 487.160, 8.151], ["M9", 487.160, 10.151], ["M9", 487.160, 12.151], ["M9", 487.160, 14.151], ["M9", 487.160, 16.151], ["M9", 487.160, 18.151], ["M9", 487.160, 20.151], ["M9", 487.160, 44.151], ["M9", 487.160, 46.151], ["M9", 487.160, 48.151], ["M9", 487.160, 50.151], ["M9", 487.160, 52.151], ["M9", 487.160, 54.151], ["M9", 487.160, 56.151], ["M9", 487.160, 58.151], ["M9", 487.160, 60.151], ["M9", 487.160, 84.151], ["M9", 487.160, 86.151], ["M9", 487.160, 88.151], ["M9", 487.160, 90.151], ["M9", 487.160, 92.151], ["M9", 487.160, 94.151], ["M9", 487.160, 96.151], ["M9", 487.160, 98.151], ["M9", 487.160, 100.151], ["M9", 487.160, 124.151], ["M9", 487.160, 126.151], ["M9", 487.160, 128.151], ["M9", 487.160, 130.151], ["M9", 487.160, 132.151], ["M9", 487.160, 134.151], ["M9", 487.160, 136.151], ["M9", 487.160, 138.151], ["M9", 487.160, 140.151], ["M9", 487.160, 164.151], ["M9", 487.160, 166.151], ["M9", 487.160, 168.151], ["M9", 487.160, 170.151], ["M9", 487.160, 172.151], ["M9", 487.160, 174.151], ["M9", 487.160, 176.151], ["M9", 487.160, 178.151], ["M9", 487.160, 180.151], ["M9", 527.160, 4.151], ["M9", 527.160, 6.151], ["M9", 527.160, 8.151], ["M9", 527.160, 10.151], ["M9", 527.160, 12.151], ["M9", 527.160, 14.151], ["M9", 527.160, 16.151], ["M9", 527.160, 18.151], ["M9", 527.160, 20.151], ["M9", 527.160, 44.151], ["M9", 527.160, 46.151], ["M9", 527.160, 48.151], ["M9", 527.160, 50.151], ["M9", 527.160, 52.151], ["M9", 527.160, 54.151], ["M9", 527.160, 56.151], ["M9", 527.160, 58.151], ["M9", 527.160, 60.151], ["M9", 527.160, 84.151], ["M9", 527.160, 86.151], ["M9", 527.160, 88.151], ["M9", 527.160, 90.151], ["M9", 527.160, 92.151], ["M9", 527.160, 94.151], ["M9", 527.160, 96.151], ["M9", 527.160, 98.151], ["M9", 527.160, 100.151], ["M9", 527.160, 124.151], ["M9", 527.160, 126.151], ["M9", 527.160, 128.151], ["M9", 527.160, 130.151], ["M9", 527.160, 132.151], ["M9", 527.160, 134.151], ["M9", 527.160, 136.151], ["M9", 527.160, 138.151], ["M9", 527.160, 140.151], ["M9", 527.160, 164.151], ["M9", 527.160, 166.151], ["M9", 527.160, 168.151], ["M9", 527.160, 170.151], ["M9", 527.160, 172.151], ["M9", 527.160, 174.151], ["M9", 527.160, 176.151], ["M9", 527.160, 178.151], ["M9", 527.160, 180.151], ["M9", 567.160, 4.151], ["M9", 567.160, 6.151], ["M9", 567.160, 8.151], ["M9", 567.160, 10.151], ["M9", 567.160, 12.151], ["M9", 567.160, 14.151], ["M9", 567.160, 16.151], ["M9", 567.160, 18.151], ["M9", 567.160, 20.151], ["M9", 567.160, 44.151], ["M9", 567.160, 46.151], ["M9", 567.160, 48.151], ["M9", 567.160, 50.151], ["M9", 567.160, 52.151], ["M9", 567.160, 54.151], ["M9", 567.160, 56.151], ["M9", 567.160, 58.151], ["M9", 567.160, 60.151], ["M9", 567.160, 84.151], ["M9", 567.160, 86.151], ["M9", 567.160, 88.151], ["M9", 567.160, 90.151], ["M9", 567.160, 92.151], ["M9", 567.160, 94.151], ["M9", 567.160, 96.151], ["M9", 567.160, 98.151], ["M9", 567.160, 100.151], ["M9", 567.160, 124.151], ["M9", 567.160, 126.151], ["M9", 567.160, 128.151], ["M9", 567.160, 130.151], ["M9", 567.160, 132.151], ["M9", 567.160, 134.151], ["M9", 567.160, 136.151], ["M9", 567.160, 138.151], ["M9", 567.160, 140.151], ["M9", 567.160, 164.151], ["M9", 567.160, 166.151], ["M9", 567.160, 168.151], ["M9", 567.160, 170.151], ["M9", 567.160, 172.151], ["M9", 567.160, 174.151], ["M9", 567.160, 176.151], ["M9", 567.160, 178.151], ["M9", 567.160, 180.151], ["M9", 607.160, 4.151], ["M9", 607.160, 6.151], ["M9", 607.160, 8.151], ["M9", 607.160, 10.151], ["M9", 607.160, 12.151], ["M9", 607.160, 14.151], ["M9", 607.160, 16.151], ["M9", 607.160, 18.151], ["M9", 607.160, 20.151], ["M9", 607.160, 44.151], ["M9", 607.160, 46.151], ["M9", 607.160, 48.151], ["M9", 607.160, 50.151], ["M9", 607.160, 52.151], ["M9", 607.160, 54.151], ["M9", 607.160, 56.151], ["M9", 607.160, 58.151], ["M9", 607.160, 60.151], ["M9", 607.160, 84.151], ["M9", 607.160, 86.151], ["M9", 607.160, 88.151], ["M9", 607.160, 90.151], ["M9", 607.160, 92.151], ["M9", 607.160, 94.151], ["M9", 607.160, 96.151], ["M9", 607.160, 98.151], ["M9", 607.160, 100.151], ["M9", 607.160, 124.151], ["M9", 607.160, 126.151], ["M9", 607.160, 128.151], ["M9", 607.160, 130.151], ["M9", 607.160, 132.151], ["M9", 607.160, 134.151], ["M9", 607.160, 136.151], ["M9", 607.160, 138.151], ["M9", 607.160, 140.151], ["M9", 607.160, 164.151], ["M9", 607.160, 166.151], ["M9", 607.160, 168.151], ["M9", 607.160, 170.151], ["M9", 607.160, 172.151], ["M9", 607.160, 174.151], ["M9", 607.160, 176.151], ["M9", 607.160, 178.151], ["M9", 607.160, 180.151]]
