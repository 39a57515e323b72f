# Written by flow/power_sources.py from build/dtc_top/top_finish.def: do not edit
# Bumps every 40 um on each rail's M9 straps, points [-6.0, -3.0, 0.0, 3.0, 6.0] um along a strap

[power]
sources.VDD = [
    ["M9", 10.000, 10.000],
    ["M9", 10.000, 13.000],
    ["M9", 10.000, 16.000],
    ["M9", 10.000, 44.000],
    ["M9", 10.000, 47.000],
    ["M9", 10.000, 50.000],
    ["M9", 10.000, 53.000],
    ["M9", 10.000, 56.000],
    ["M9", 10.000, 84.000],
    ["M9", 10.000, 87.000],
    ["M9", 10.000, 90.000],
    ["M9", 10.000, 93.000],
    ["M9", 10.000, 96.000],
    ["M9", 10.000, 124.000],
    ["M9", 10.000, 127.000],
    ["M9", 10.000, 130.000],
    ["M9", 10.000, 133.000],
    ["M9", 10.000, 136.000],
    ["M9", 10.000, 164.000],
    ["M9", 10.000, 167.000],
    ["M9", 10.000, 170.000],
    ["M9", 10.000, 173.000],
    ["M9", 10.000, 176.000],
    ["M9", 10.000, 204.000],
    ["M9", 10.000, 207.000],
    ["M9", 10.000, 210.000],
    ["M9", 10.000, 213.000],
    ["M9", 10.000, 216.000],
    ["M9", 10.000, 244.000],
    ["M9", 10.000, 247.000],
    ["M9", 10.000, 250.000],
    ["M9", 10.000, 253.000],
    ["M9", 10.000, 256.000],
    ["M9", 10.000, 284.000],
    ["M9", 10.000, 287.000],
    ["M9", 10.000, 290.000],
    ["M9", 10.000, 293.000],
    ["M9", 10.000, 296.000],
    ["M9", 10.000, 324.000],
    ["M9", 10.000, 327.000],
    ["M9", 10.000, 330.000],
    ["M9", 10.000, 333.000],
    ["M9", 10.000, 336.000],
    ["M9", 50.000, 10.000],
    ["M9", 50.000, 13.000],
    ["M9", 50.000, 16.000],
    ["M9", 50.000, 44.000],
    ["M9", 50.000, 47.000],
    ["M9", 50.000, 50.000],
    ["M9", 50.000, 53.000],
    ["M9", 50.000, 56.000],
    ["M9", 50.000, 84.000],
    ["M9", 50.000, 87.000],
    ["M9", 50.000, 90.000],
    ["M9", 50.000, 93.000],
    ["M9", 50.000, 96.000],
    ["M9", 50.000, 124.000],
    ["M9", 50.000, 127.000],
    ["M9", 50.000, 130.000],
    ["M9", 50.000, 133.000],
    ["M9", 50.000, 136.000],
    ["M9", 50.000, 164.000],
    ["M9", 50.000, 167.000],
    ["M9", 50.000, 170.000],
    ["M9", 50.000, 173.000],
    ["M9", 50.000, 176.000],
    ["M9", 50.000, 204.000],
    ["M9", 50.000, 207.000],
    ["M9", 50.000, 210.000],
    ["M9", 50.000, 213.000],
    ["M9", 50.000, 216.000],
    ["M9", 50.000, 244.000],
    ["M9", 50.000, 247.000],
    ["M9", 50.000, 250.000],
    ["M9", 50.000, 253.000],
    ["M9", 50.000, 256.000],
    ["M9", 50.000, 284.000],
    ["M9", 50.000, 287.000],
    ["M9", 50.000, 290.000],
    ["M9", 50.000, 293.000],
    ["M9", 50.000, 296.000],
    ["M9", 50.000, 324.000],
    ["M9", 50.000, 327.000],
    ["M9", 50.000, 330.000],
    ["M9", 50.000, 333.000],
    ["M9", 50.000, 336.000],
    ["M9", 90.000, 10.000],
    ["M9", 90.000, 13.000],
    ["M9", 90.000, 16.000],
    ["M9", 90.000, 44.000],
    ["M9", 90.000, 47.000],
    ["M9", 90.000, 50.000],
    ["M9", 90.000, 53.000],
    ["M9", 90.000, 56.000],
    ["M9", 90.000, 84.000],
    ["M9", 90.000, 87.000],
    ["M9", 90.000, 90.000],
    ["M9", 90.000, 93.000],
    ["M9", 90.000, 96.000],
    ["M9", 90.000, 124.000],
    ["M9", 90.000, 127.000],
    ["M9", 90.000, 130.000],
    ["M9", 90.000, 133.000],
    ["M9", 90.000, 136.000],
    ["M9", 90.000, 164.000],
    ["M9", 90.000, 167.000],
    ["M9", 90.000, 170.000],
    ["M9", 90.000, 173.000],
    ["M9", 90.000, 176.000],
    ["M9", 90.000, 204.000],
    ["M9", 90.000, 207.000],
    ["M9", 90.000, 210.000],
    ["M9", 90.000, 213.000],
    ["M9", 90.000, 216.000],
    ["M9", 90.000, 244.000],
    ["M9", 90.000, 247.000],
    ["M9", 90.000, 250.000],
    ["M9", 90.000, 253.000],
    ["M9", 90.000, 256.000],
    ["M9", 90.000, 284.000],
    ["M9", 90.000, 287.000],
    ["M9", 90.000, 290.000],
    ["M9", 90.000, 293.000],
    ["M9", 90.000, 296.000],
    ["M9", 90.000, 324.000],
    ["M9", 90.000, 327.000],
    ["M9", 90.000, 330.000],
    ["M9", 90.000, 333.000],
    ["M9", 90.000, 336.000],
    ["M9", 130.000, 10.000],
    ["M9", 130.000, 13.000],
    ["M9", 130.000, 16.000],
    ["M9", 130.000, 44.000],
    ["M9", 130.000, 47.000],
    ["M9", 130.000, 50.000],
    ["M9", 130.000, 53.000],
    ["M9", 130.000, 56.000],
    ["M9", 130.000, 84.000],
    ["M9", 130.000, 87.000],
    ["M9", 130.000, 90.000],
    ["M9", 130.000, 93.000],
    ["M9", 130.000, 96.000],
    ["M9", 130.000, 124.000],
    ["M9", 130.000, 127.000],
    ["M9", 130.000, 130.000],
    ["M9", 130.000, 133.000],
    ["M9", 130.000, 136.000],
    ["M9", 130.000, 164.000],
    ["M9", 130.000, 167.000],
    ["M9", 130.000, 170.000],
    ["M9", 130.000, 173.000],
    ["M9", 130.000, 176.000],
    ["M9", 130.000, 204.000],
    ["M9", 130.000, 207.000],
    ["M9", 130.000, 210.000],
    ["M9", 130.000, 213.000],
    ["M9", 130.000, 216.000],
    ["M9", 130.000, 244.000],
    ["M9", 130.000, 247.000],
    ["M9", 130.000, 250.000],
    ["M9", 130.000, 253.000],
    ["M9", 130.000, 256.000],
    ["M9", 130.000, 284.000],
    ["M9", 130.000, 287.000],
    ["M9", 130.000, 290.000],
    ["M9", 130.000, 293.000],
    ["M9", 130.000, 296.000],
    ["M9", 130.000, 324.000],
    ["M9", 130.000, 327.000],
    ["M9", 130.000, 330.000],
    ["M9", 130.000, 333.000],
    ["M9", 130.000, 336.000],
    ["M9", 170.000, 10.000],
    ["M9", 170.000, 13.000],
    ["M9", 170.000, 16.000],
    ["M9", 170.000, 44.000],
    ["M9", 170.000, 47.000],
    ["M9", 170.000, 50.000],
    ["M9", 170.000, 53.000],
    ["M9", 170.000, 56.000],
    ["M9", 170.000, 84.000],
    ["M9", 170.000, 87.000],
    ["M9", 170.000, 90.000],
    ["M9", 170.000, 93.000],
    ["M9", 170.000, 96.000],
    ["M9", 170.000, 124.000],
    ["M9", 170.000, 127.000],
    ["M9", 170.000, 130.000],
    ["M9", 170.000, 133.000],
    ["M9", 170.000, 136.000],
    ["M9", 170.000, 164.000],
    ["M9", 170.000, 167.000],
    ["M9", 170.000, 170.000],
    ["M9", 170.000, 173.000],
    ["M9", 170.000, 176.000],
    ["M9", 170.000, 204.000],
    ["M9", 170.000, 207.000],
    ["M9", 170.000, 210.000],
    ["M9", 170.000, 213.000],
    ["M9", 170.000, 216.000],
    ["M9", 170.000, 244.000],
    ["M9", 170.000, 247.000],
    ["M9", 170.000, 250.000],
    ["M9", 170.000, 253.000],
    ["M9", 170.000, 256.000],
    ["M9", 170.000, 284.000],
    ["M9", 170.000, 287.000],
    ["M9", 170.000, 290.000],
    ["M9", 170.000, 293.000],
    ["M9", 170.000, 296.000],
    ["M9", 170.000, 324.000],
    ["M9", 170.000, 327.000],
    ["M9", 170.000, 330.000],
    ["M9", 170.000, 333.000],
    ["M9", 170.000, 336.000],
    ["M9", 210.000, 10.000],
    ["M9", 210.000, 13.000],
    ["M9", 210.000, 16.000],
    ["M9", 210.000, 44.000],
    ["M9", 210.000, 47.000],
    ["M9", 210.000, 50.000],
    ["M9", 210.000, 53.000],
    ["M9", 210.000, 56.000],
    ["M9", 210.000, 84.000],
    ["M9", 210.000, 87.000],
    ["M9", 210.000, 90.000],
    ["M9", 210.000, 93.000],
    ["M9", 210.000, 96.000],
    ["M9", 210.000, 124.000],
    ["M9", 210.000, 127.000],
    ["M9", 210.000, 130.000],
    ["M9", 210.000, 133.000],
    ["M9", 210.000, 136.000],
    ["M9", 210.000, 164.000],
    ["M9", 210.000, 167.000],
    ["M9", 210.000, 170.000],
    ["M9", 210.000, 173.000],
    ["M9", 210.000, 176.000],
    ["M9", 210.000, 204.000],
    ["M9", 210.000, 207.000],
    ["M9", 210.000, 210.000],
    ["M9", 210.000, 213.000],
    ["M9", 210.000, 216.000],
    ["M9", 210.000, 244.000],
    ["M9", 210.000, 247.000],
    ["M9", 210.000, 250.000],
    ["M9", 210.000, 253.000],
    ["M9", 210.000, 256.000],
    ["M9", 210.000, 284.000],
    ["M9", 210.000, 287.000],
    ["M9", 210.000, 290.000],
    ["M9", 210.000, 293.000],
    ["M9", 210.000, 296.000],
    ["M9", 210.000, 324.000],
    ["M9", 210.000, 327.000],
    ["M9", 210.000, 330.000],
    ["M9", 210.000, 333.000],
    ["M9", 210.000, 336.000],
    ["M9", 250.000, 10.000],
    ["M9", 250.000, 13.000],
    ["M9", 250.000, 16.000],
    ["M9", 250.000, 44.000],
    ["M9", 250.000, 47.000],
    ["M9", 250.000, 50.000],
    ["M9", 250.000, 53.000],
    ["M9", 250.000, 56.000],
    ["M9", 250.000, 84.000],
    ["M9", 250.000, 87.000],
    ["M9", 250.000, 90.000],
    ["M9", 250.000, 93.000],
    ["M9", 250.000, 96.000],
    ["M9", 250.000, 124.000],
    ["M9", 250.000, 127.000],
    ["M9", 250.000, 130.000],
    ["M9", 250.000, 133.000],
    ["M9", 250.000, 136.000],
    ["M9", 250.000, 164.000],
    ["M9", 250.000, 167.000],
    ["M9", 250.000, 170.000],
    ["M9", 250.000, 173.000],
    ["M9", 250.000, 176.000],
    ["M9", 250.000, 204.000],
    ["M9", 250.000, 207.000],
    ["M9", 250.000, 210.000],
    ["M9", 250.000, 213.000],
    ["M9", 250.000, 216.000],
    ["M9", 250.000, 244.000],
    ["M9", 250.000, 247.000],
    ["M9", 250.000, 250.000],
    ["M9", 250.000, 253.000],
    ["M9", 250.000, 256.000],
    ["M9", 250.000, 284.000],
    ["M9", 250.000, 287.000],
    ["M9", 250.000, 290.000],
    ["M9", 250.000, 293.000],
    ["M9", 250.000, 296.000],
    ["M9", 250.000, 324.000],
    ["M9", 250.000, 327.000],
    ["M9", 250.000, 330.000],
    ["M9", 250.000, 333.000],
    ["M9", 250.000, 336.000],
    ["M9", 290.000, 10.000],
    ["M9", 290.000, 13.000],
    ["M9", 290.000, 16.000],
    ["M9", 290.000, 44.000],
    ["M9", 290.000, 47.000],
    ["M9", 290.000, 50.000],
    ["M9", 290.000, 53.000],
    ["M9", 290.000, 56.000],
    ["M9", 290.000, 84.000],
    ["M9", 290.000, 87.000],
    ["M9", 290.000, 90.000],
    ["M9", 290.000, 93.000],
    ["M9", 290.000, 96.000],
    ["M9", 290.000, 124.000],
    ["M9", 290.000, 127.000],
    ["M9", 290.000, 130.000],
    ["M9", 290.000, 133.000],
    ["M9", 290.000, 136.000],
    ["M9", 290.000, 164.000],
    ["M9", 290.000, 167.000],
    ["M9", 290.000, 170.000],
    ["M9", 290.000, 173.000],
    ["M9", 290.000, 176.000],
    ["M9", 290.000, 204.000],
    ["M9", 290.000, 207.000],
    ["M9", 290.000, 210.000],
    ["M9", 290.000, 213.000],
    ["M9", 290.000, 216.000],
    ["M9", 290.000, 244.000],
    ["M9", 290.000, 247.000],
    ["M9", 290.000, 250.000],
    ["M9", 290.000, 253.000],
    ["M9", 290.000, 256.000],
    ["M9", 290.000, 284.000],
    ["M9", 290.000, 287.000],
    ["M9", 290.000, 290.000],
    ["M9", 290.000, 293.000],
    ["M9", 290.000, 296.000],
    ["M9", 290.000, 324.000],
    ["M9", 290.000, 327.000],
    ["M9", 290.000, 330.000],
    ["M9", 290.000, 333.000],
    ["M9", 290.000, 336.000],
    ["M9", 330.000, 10.000],
    ["M9", 330.000, 13.000],
    ["M9", 330.000, 16.000],
    ["M9", 330.000, 44.000],
    ["M9", 330.000, 47.000],
    ["M9", 330.000, 50.000],
    ["M9", 330.000, 53.000],
    ["M9", 330.000, 56.000],
    ["M9", 330.000, 84.000],
    ["M9", 330.000, 87.000],
    ["M9", 330.000, 90.000],
    ["M9", 330.000, 93.000],
    ["M9", 330.000, 96.000],
    ["M9", 330.000, 124.000],
    ["M9", 330.000, 127.000],
    ["M9", 330.000, 130.000],
    ["M9", 330.000, 133.000],
    ["M9", 330.000, 136.000],
    ["M9", 330.000, 164.000],
    ["M9", 330.000, 167.000],
    ["M9", 330.000, 170.000],
    ["M9", 330.000, 173.000],
    ["M9", 330.000, 176.000],
    ["M9", 330.000, 204.000],
    ["M9", 330.000, 207.000],
    ["M9", 330.000, 210.000],
    ["M9", 330.000, 213.000],
    ["M9", 330.000, 216.000],
    ["M9", 330.000, 244.000],
    ["M9", 330.000, 247.000],
    ["M9", 330.000, 250.000],
    ["M9", 330.000, 253.000],
    ["M9", 330.000, 256.000],
    ["M9", 330.000, 284.000],
    ["M9", 330.000, 287.000],
    ["M9", 330.000, 290.000],
    ["M9", 330.000, 293.000],
    ["M9", 330.000, 296.000],
    ["M9", 330.000, 324.000],
    ["M9", 330.000, 327.000],
    ["M9", 330.000, 330.000],
    ["M9", 330.000, 333.000],
    ["M9", 330.000, 336.000],
    ["M9", 370.000, 10.000],
    ["M9", 370.000, 13.000],
    ["M9", 370.000, 16.000],
    ["M9", 370.000, 44.000],
    ["M9", 370.000, 47.000],
    ["M9", 370.000, 50.000],
    ["M9", 370.000, 53.000],
    ["M9", 370.000, 56.000],
    ["M9", 370.000, 84.000],
    ["M9", 370.000, 87.000],
    ["M9", 370.000, 90.000],
    ["M9", 370.000, 93.000],
    ["M9", 370.000, 96.000],
    ["M9", 370.000, 124.000],
    ["M9", 370.000, 127.000],
    ["M9", 370.000, 130.000],
    ["M9", 370.000, 133.000],
    ["M9", 370.000, 136.000],
    ["M9", 370.000, 164.000],
    ["M9", 370.000, 167.000],
    ["M9", 370.000, 170.000],
    ["M9", 370.000, 173.000],
    ["M9", 370.000, 176.000],
    ["M9", 370.000, 204.000],
    ["M9", 370.000, 207.000],
    ["M9", 370.000, 210.000],
    ["M9", 370.000, 213.000],
    ["M9", 370.000, 216.000],
    ["M9", 370.000, 244.000],
    ["M9", 370.000, 247.000],
    ["M9", 370.000, 250.000],
    ["M9", 370.000, 253.000],
    ["M9", 370.000, 256.000],
    ["M9", 370.000, 284.000],
    ["M9", 370.000, 287.000],
    ["M9", 370.000, 290.000],
    ["M9", 370.000, 293.000],
    ["M9", 370.000, 296.000],
    ["M9", 370.000, 324.000],
    ["M9", 370.000, 327.000],
    ["M9", 370.000, 330.000],
    ["M9", 370.000, 333.000],
    ["M9", 370.000, 336.000],
    ["M9", 410.000, 10.000],
    ["M9", 410.000, 13.000],
    ["M9", 410.000, 16.000],
    ["M9", 410.000, 44.000],
    ["M9", 410.000, 47.000],
    ["M9", 410.000, 50.000],
    ["M9", 410.000, 53.000],
    ["M9", 410.000, 56.000],
    ["M9", 410.000, 84.000],
    ["M9", 410.000, 87.000],
    ["M9", 410.000, 90.000],
    ["M9", 410.000, 93.000],
    ["M9", 410.000, 96.000],
    ["M9", 410.000, 124.000],
    ["M9", 410.000, 127.000],
    ["M9", 410.000, 130.000],
    ["M9", 410.000, 133.000],
    ["M9", 410.000, 136.000],
    ["M9", 410.000, 164.000],
    ["M9", 410.000, 167.000],
    ["M9", 410.000, 170.000],
    ["M9", 410.000, 173.000],
    ["M9", 410.000, 176.000],
    ["M9", 410.000, 204.000],
    ["M9", 410.000, 207.000],
    ["M9", 410.000, 210.000],
    ["M9", 410.000, 213.000],
    ["M9", 410.000, 216.000],
    ["M9", 410.000, 244.000],
    ["M9", 410.000, 247.000],
    ["M9", 410.000, 250.000],
    ["M9", 410.000, 253.000],
    ["M9", 410.000, 256.000],
    ["M9", 410.000, 284.000],
    ["M9", 410.000, 287.000],
    ["M9", 410.000, 290.000],
    ["M9", 410.000, 293.000],
    ["M9", 410.000, 296.000],
    ["M9", 410.000, 324.000],
    ["M9", 410.000, 327.000],
    ["M9", 410.000, 330.000],
    ["M9", 410.000, 333.000],
    ["M9", 410.000, 336.000],
    ["M9", 450.000, 10.000],
    ["M9", 450.000, 13.000],
    ["M9", 450.000, 16.000],
    ["M9", 450.000, 44.000],
    ["M9", 450.000, 47.000],
    ["M9", 450.000, 50.000],
    ["M9", 450.000, 53.000],
    ["M9", 450.000, 56.000],
    ["M9", 450.000, 84.000],
    ["M9", 450.000, 87.000],
    ["M9", 450.000, 90.000],
    ["M9", 450.000, 93.000],
    ["M9", 450.000, 96.000],
    ["M9", 450.000, 124.000],
    ["M9", 450.000, 127.000],
    ["M9", 450.000, 130.000],
    ["M9", 450.000, 133.000],
    ["M9", 450.000, 136.000],
    ["M9", 450.000, 164.000],
    ["M9", 450.000, 167.000],
    ["M9", 450.000, 170.000],
    ["M9", 450.000, 173.000],
    ["M9", 450.000, 176.000],
    ["M9", 450.000, 204.000],
    ["M9", 450.000, 207.000],
    ["M9", 450.000, 210.000],
    ["M9", 450.000, 213.000],
    ["M9", 450.000, 216.000],
    ["M9", 450.000, 244.000],
    ["M9", 450.000, 247.000],
    ["M9", 450.000, 250.000],
    ["M9", 450.000, 253.000],
    ["M9", 450.000, 256.000],
    ["M9", 450.000, 284.000],
    ["M9", 450.000, 287.000],
    ["M9", 450.000, 290.000],
    ["M9", 450.000, 293.000],
    ["M9", 450.000, 296.000],
    ["M9", 450.000, 324.000],
    ["M9", 450.000, 327.000],
    ["M9", 450.000, 330.000],
    ["M9", 450.000, 333.000],
    ["M9", 450.000, 336.000],
    ["M9", 490.000, 10.000],
    ["M9", 490.000, 13.000],
    ["M9", 490.000, 16.000],
    ["M9", 490.000, 44.000],
    ["M9", 490.000, 47.000],
    ["M9", 490.000, 50.000],
    ["M9", 490.000, 53.000],
    ["M9", 490.000, 56.000],
    ["M9", 490.000, 84.000],
    ["M9", 490.000, 87.000],
    ["M9", 490.000, 90.000],
    ["M9", 490.000, 93.000],
    ["M9", 490.000, 96.000],
    ["M9", 490.000, 124.000],
    ["M9", 490.000, 127.000],
    ["M9", 490.000, 130.000],
    ["M9", 490.000, 133.000],
    ["M9", 490.000, 136.000],
    ["M9", 490.000, 164.000],
    ["M9", 490.000, 167.000],
    ["M9", 490.000, 170.000],
    ["M9", 490.000, 173.000],
    ["M9", 490.000, 176.000],
    ["M9", 490.000, 204.000],
    ["M9", 490.000, 207.000],
    ["M9", 490.000, 210.000],
    ["M9", 490.000, 213.000],
    ["M9", 490.000, 216.000],
    ["M9", 490.000, 244.000],
    ["M9", 490.000, 247.000],
    ["M9", 490.000, 250.000],
    ["M9", 490.000, 253.000],
    ["M9", 490.000, 256.000],
    ["M9", 490.000, 284.000],
    ["M9", 490.000, 287.000],
    ["M9", 490.000, 290.000],
    ["M9", 490.000, 293.000],
    ["M9", 490.000, 296.000],
    ["M9", 490.000, 324.000],
    ["M9", 490.000, 327.000],
    ["M9", 490.000, 330.000],
    ["M9", 490.000, 333.000],
    ["M9", 490.000, 336.000],
    ["M9", 530.000, 10.000],
    ["M9", 530.000, 13.000],
    ["M9", 530.000, 16.000],
    ["M9", 530.000, 44.000],
    ["M9", 530.000, 47.000],
    ["M9", 530.000, 50.000],
    ["M9", 530.000, 53.000],
    ["M9", 530.000, 56.000],
    ["M9", 530.000, 84.000],
    ["M9", 530.000, 87.000],
    ["M9", 530.000, 90.000],
    ["M9", 530.000, 93.000],
    ["M9", 530.000, 96.000],
    ["M9", 530.000, 124.000],
    ["M9", 530.000, 127.000],
    ["M9", 530.000, 130.000],
    ["M9", 530.000, 133.000],
    ["M9", 530.000, 136.000],
    ["M9", 530.000, 164.000],
    ["M9", 530.000, 167.000],
    ["M9", 530.000, 170.000],
    ["M9", 530.000, 173.000],
    ["M9", 530.000, 176.000],
    ["M9", 530.000, 204.000],
    ["M9", 530.000, 207.000],
    ["M9", 530.000, 210.000],
    ["M9", 530.000, 213.000],
    ["M9", 530.000, 216.000],
    ["M9", 530.000, 244.000],
    ["M9", 530.000, 247.000],
    ["M9", 530.000, 250.000],
    ["M9", 530.000, 253.000],
    ["M9", 530.000, 256.000],
    ["M9", 530.000, 284.000],
    ["M9", 530.000, 287.000],
    ["M9", 530.000, 290.000],
    ["M9", 530.000, 293.000],
    ["M9", 530.000, 296.000],
    ["M9", 530.000, 324.000],
    ["M9", 530.000, 327.000],
    ["M9", 530.000, 330.000],
    ["M9", 530.000, 333.000],
    ["M9", 530.000, 336.000],
    ["M9", 570.000, 10.000],
    ["M9", 570.000, 13.000],
    ["M9", 570.000, 16.000],
    ["M9", 570.000, 44.000],
    ["M9", 570.000, 47.000],
    ["M9", 570.000, 50.000],
    ["M9", 570.000, 53.000],
    ["M9", 570.000, 56.000],
    ["M9", 570.000, 84.000],
    ["M9", 570.000, 87.000],
    ["M9", 570.000, 90.000],
    ["M9", 570.000, 93.000],
    ["M9", 570.000, 96.000],
    ["M9", 570.000, 124.000],
    ["M9", 570.000, 127.000],
    ["M9", 570.000, 130.000],
    ["M9", 570.000, 133.000],
    ["M9", 570.000, 136.000],
    ["M9", 570.000, 164.000],
    ["M9", 570.000, 167.000],
    ["M9", 570.000, 170.000],
    ["M9", 570.000, 173.000],
    ["M9", 570.000, 176.000],
    ["M9", 570.000, 204.000],
    ["M9", 570.000, 207.000],
    ["M9", 570.000, 210.000],
    ["M9", 570.000, 213.000],
    ["M9", 570.000, 216.000],
    ["M9", 570.000, 244.000],
    ["M9", 570.000, 247.000],
    ["M9", 570.000, 250.000],
    ["M9", 570.000, 253.000],
    ["M9", 570.000, 256.000],
    ["M9", 570.000, 284.000],
    ["M9", 570.000, 287.000],
    ["M9", 570.000, 290.000],
    ["M9", 570.000, 293.000],
    ["M9", 570.000, 296.000],
    ["M9", 570.000, 324.000],
    ["M9", 570.000, 327.000],
    ["M9", 570.000, 330.000],
    ["M9", 570.000, 333.000],
    ["M9", 570.000, 336.000],
    ["M9", 610.000, 10.000],
    ["M9", 610.000, 13.000],
    ["M9", 610.000, 16.000],
    ["M9", 610.000, 44.000],
    ["M9", 610.000, 47.000],
    ["M9", 610.000, 50.000],
    ["M9", 610.000, 53.000],
    ["M9", 610.000, 56.000],
    ["M9", 610.000, 84.000],
    ["M9", 610.000, 87.000],
    ["M9", 610.000, 90.000],
    ["M9", 610.000, 93.000],
    ["M9", 610.000, 96.000],
    ["M9", 610.000, 124.000],
    ["M9", 610.000, 127.000],
    ["M9", 610.000, 130.000],
    ["M9", 610.000, 133.000],
    ["M9", 610.000, 136.000],
    ["M9", 610.000, 164.000],
    ["M9", 610.000, 167.000],
    ["M9", 610.000, 170.000],
    ["M9", 610.000, 173.000],
    ["M9", 610.000, 176.000],
    ["M9", 610.000, 204.000],
    ["M9", 610.000, 207.000],
    ["M9", 610.000, 210.000],
    ["M9", 610.000, 213.000],
    ["M9", 610.000, 216.000],
    ["M9", 610.000, 244.000],
    ["M9", 610.000, 247.000],
    ["M9", 610.000, 250.000],
    ["M9", 610.000, 253.000],
    ["M9", 610.000, 256.000],
    ["M9", 610.000, 284.000],
    ["M9", 610.000, 287.000],
    ["M9", 610.000, 290.000],
    ["M9", 610.000, 293.000],
    ["M9", 610.000, 296.000],
    ["M9", 610.000, 324.000],
    ["M9", 610.000, 327.000],
    ["M9", 610.000, 330.000],
    ["M9", 610.000, 333.000],
    ["M9", 610.000, 336.000],
    ["M9", 650.000, 10.000],
    ["M9", 650.000, 13.000],
    ["M9", 650.000, 16.000],
    ["M9", 650.000, 44.000],
    ["M9", 650.000, 47.000],
    ["M9", 650.000, 50.000],
    ["M9", 650.000, 53.000],
    ["M9", 650.000, 56.000],
    ["M9", 650.000, 84.000],
    ["M9", 650.000, 87.000],
    ["M9", 650.000, 90.000],
    ["M9", 650.000, 93.000],
    ["M9", 650.000, 96.000],
    ["M9", 650.000, 124.000],
    ["M9", 650.000, 127.000],
    ["M9", 650.000, 130.000],
    ["M9", 650.000, 133.000],
    ["M9", 650.000, 136.000],
    ["M9", 650.000, 164.000],
    ["M9", 650.000, 167.000],
    ["M9", 650.000, 170.000],
    ["M9", 650.000, 173.000],
    ["M9", 650.000, 176.000],
    ["M9", 650.000, 204.000],
    ["M9", 650.000, 207.000],
    ["M9", 650.000, 210.000],
    ["M9", 650.000, 213.000],
    ["M9", 650.000, 216.000],
    ["M9", 650.000, 244.000],
    ["M9", 650.000, 247.000],
    ["M9", 650.000, 250.000],
    ["M9", 650.000, 253.000],
    ["M9", 650.000, 256.000],
    ["M9", 650.000, 284.000],
    ["M9", 650.000, 287.000],
    ["M9", 650.000, 290.000],
    ["M9", 650.000, 293.000],
    ["M9", 650.000, 296.000],
    ["M9", 650.000, 324.000],
    ["M9", 650.000, 327.000],
    ["M9", 650.000, 330.000],
    ["M9", 650.000, 333.000],
    ["M9", 650.000, 336.000]
]
sources.VSS = [
    ["M9", 5.000, 24.000],
    ["M9", 5.000, 27.000],
    ["M9", 5.000, 30.000],
    ["M9", 5.000, 33.000],
    ["M9", 5.000, 36.000],
    ["M9", 5.000, 64.000],
    ["M9", 5.000, 67.000],
    ["M9", 5.000, 70.000],
    ["M9", 5.000, 73.000],
    ["M9", 5.000, 76.000],
    ["M9", 5.000, 104.000],
    ["M9", 5.000, 107.000],
    ["M9", 5.000, 110.000],
    ["M9", 5.000, 113.000],
    ["M9", 5.000, 116.000],
    ["M9", 5.000, 144.000],
    ["M9", 5.000, 147.000],
    ["M9", 5.000, 150.000],
    ["M9", 5.000, 153.000],
    ["M9", 5.000, 156.000],
    ["M9", 5.000, 184.000],
    ["M9", 5.000, 187.000],
    ["M9", 5.000, 190.000],
    ["M9", 5.000, 193.000],
    ["M9", 5.000, 196.000],
    ["M9", 5.000, 224.000],
    ["M9", 5.000, 227.000],
    ["M9", 5.000, 230.000],
    ["M9", 5.000, 233.000],
    ["M9", 5.000, 236.000],
    ["M9", 5.000, 264.000],
    ["M9", 5.000, 267.000],
    ["M9", 5.000, 270.000],
    ["M9", 5.000, 273.000],
    ["M9", 5.000, 276.000],
    ["M9", 5.000, 304.000],
    ["M9", 5.000, 307.000],
    ["M9", 5.000, 310.000],
    ["M9", 5.000, 313.000],
    ["M9", 5.000, 316.000],
    ["M9", 45.000, 24.000],
    ["M9", 45.000, 27.000],
    ["M9", 45.000, 30.000],
    ["M9", 45.000, 33.000],
    ["M9", 45.000, 36.000],
    ["M9", 45.000, 64.000],
    ["M9", 45.000, 67.000],
    ["M9", 45.000, 70.000],
    ["M9", 45.000, 73.000],
    ["M9", 45.000, 76.000],
    ["M9", 45.000, 104.000],
    ["M9", 45.000, 107.000],
    ["M9", 45.000, 110.000],
    ["M9", 45.000, 113.000],
    ["M9", 45.000, 116.000],
    ["M9", 45.000, 144.000],
    ["M9", 45.000, 147.000],
    ["M9", 45.000, 150.000],
    ["M9", 45.000, 153.000],
    ["M9", 45.000, 156.000],
    ["M9", 45.000, 184.000],
    ["M9", 45.000, 187.000],
    ["M9", 45.000, 190.000],
    ["M9", 45.000, 193.000],
    ["M9", 45.000, 196.000],
    ["M9", 45.000, 224.000],
    ["M9", 45.000, 227.000],
    ["M9", 45.000, 230.000],
    ["M9", 45.000, 233.000],
    ["M9", 45.000, 236.000],
    ["M9", 45.000, 264.000],
    ["M9", 45.000, 267.000],
    ["M9", 45.000, 270.000],
    ["M9", 45.000, 273.000],
    ["M9", 45.000, 276.000],
    ["M9", 45.000, 304.000],
    ["M9", 45.000, 307.000],
    ["M9", 45.000, 310.000],
    ["M9", 45.000, 313.000],
    ["M9", 45.000, 316.000],
    ["M9", 85.000, 24.000],
    ["M9", 85.000, 27.000],
    ["M9", 85.000, 30.000],
    ["M9", 85.000, 33.000],
    ["M9", 85.000, 36.000],
    ["M9", 85.000, 64.000],
    ["M9", 85.000, 67.000],
    ["M9", 85.000, 70.000],
    ["M9", 85.000, 73.000],
    ["M9", 85.000, 76.000],
    ["M9", 85.000, 104.000],
    ["M9", 85.000, 107.000],
    ["M9", 85.000, 110.000],
    ["M9", 85.000, 113.000],
    ["M9", 85.000, 116.000],
    ["M9", 85.000, 144.000],
    ["M9", 85.000, 147.000],
    ["M9", 85.000, 150.000],
    ["M9", 85.000, 153.000],
    ["M9", 85.000, 156.000],
    ["M9", 85.000, 184.000],
    ["M9", 85.000, 187.000],
    ["M9", 85.000, 190.000],
    ["M9", 85.000, 193.000],
    ["M9", 85.000, 196.000],
    ["M9", 85.000, 224.000],
    ["M9", 85.000, 227.000],
    ["M9", 85.000, 230.000],
    ["M9", 85.000, 233.000],
    ["M9", 85.000, 236.000],
    ["M9", 85.000, 264.000],
    ["M9", 85.000, 267.000],
    ["M9", 85.000, 270.000],
    ["M9", 85.000, 273.000],
    ["M9", 85.000, 276.000],
    ["M9", 85.000, 304.000],
    ["M9", 85.000, 307.000],
    ["M9", 85.000, 310.000],
    ["M9", 85.000, 313.000],
    ["M9", 85.000, 316.000],
    ["M9", 125.000, 24.000],
    ["M9", 125.000, 27.000],
    ["M9", 125.000, 30.000],
    ["M9", 125.000, 33.000],
    ["M9", 125.000, 36.000],
    ["M9", 125.000, 64.000],
    ["M9", 125.000, 67.000],
    ["M9", 125.000, 70.000],
    ["M9", 125.000, 73.000],
    ["M9", 125.000, 76.000],
    ["M9", 125.000, 104.000],
    ["M9", 125.000, 107.000],
    ["M9", 125.000, 110.000],
    ["M9", 125.000, 113.000],
    ["M9", 125.000, 116.000],
    ["M9", 125.000, 144.000],
    ["M9", 125.000, 147.000],
    ["M9", 125.000, 150.000],
    ["M9", 125.000, 153.000],
    ["M9", 125.000, 156.000],
    ["M9", 125.000, 184.000],
    ["M9", 125.000, 187.000],
    ["M9", 125.000, 190.000],
    ["M9", 125.000, 193.000],
    ["M9", 125.000, 196.000],
    ["M9", 125.000, 224.000],
    ["M9", 125.000, 227.000],
    ["M9", 125.000, 230.000],
    ["M9", 125.000, 233.000],
    ["M9", 125.000, 236.000],
    ["M9", 125.000, 264.000],
    ["M9", 125.000, 267.000],
    ["M9", 125.000, 270.000],
    ["M9", 125.000, 273.000],
    ["M9", 125.000, 276.000],
    ["M9", 125.000, 304.000],
    ["M9", 125.000, 307.000],
    ["M9", 125.000, 310.000],
    ["M9", 125.000, 313.000],
    ["M9", 125.000, 316.000],
    ["M9", 165.000, 24.000],
    ["M9", 165.000, 27.000],
    ["M9", 165.000, 30.000],
    ["M9", 165.000, 33.000],
    ["M9", 165.000, 36.000],
    ["M9", 165.000, 64.000],
    ["M9", 165.000, 67.000],
    ["M9", 165.000, 70.000],
    ["M9", 165.000, 73.000],
    ["M9", 165.000, 76.000],
    ["M9", 165.000, 104.000],
    ["M9", 165.000, 107.000],
    ["M9", 165.000, 110.000],
    ["M9", 165.000, 113.000],
    ["M9", 165.000, 116.000],
    ["M9", 165.000, 144.000],
    ["M9", 165.000, 147.000],
    ["M9", 165.000, 150.000],
    ["M9", 165.000, 153.000],
    ["M9", 165.000, 156.000],
    ["M9", 165.000, 184.000],
    ["M9", 165.000, 187.000],
    ["M9", 165.000, 190.000],
    ["M9", 165.000, 193.000],
    ["M9", 165.000, 196.000],
    ["M9", 165.000, 224.000],
    ["M9", 165.000, 227.000],
    ["M9", 165.000, 230.000],
    ["M9", 165.000, 233.000],
    ["M9", 165.000, 236.000],
    ["M9", 165.000, 264.000],
    ["M9", 165.000, 267.000],
    ["M9", 165.000, 270.000],
    ["M9", 165.000, 273.000],
    ["M9", 165.000, 276.000],
    ["M9", 165.000, 304.000],
    ["M9", 165.000, 307.000],
    ["M9", 165.000, 310.000],
    ["M9", 165.000, 313.000],
    ["M9", 165.000, 316.000],
    ["M9", 205.000, 24.000],
    ["M9", 205.000, 27.000],
    ["M9", 205.000, 30.000],
    ["M9", 205.000, 33.000],
    ["M9", 205.000, 36.000],
    ["M9", 205.000, 64.000],
    ["M9", 205.000, 67.000],
    ["M9", 205.000, 70.000],
    ["M9", 205.000, 73.000],
    ["M9", 205.000, 76.000],
    ["M9", 205.000, 104.000],
    ["M9", 205.000, 107.000],
    ["M9", 205.000, 110.000],
    ["M9", 205.000, 113.000],
    ["M9", 205.000, 116.000],
    ["M9", 205.000, 144.000],
    ["M9", 205.000, 147.000],
    ["M9", 205.000, 150.000],
    ["M9", 205.000, 153.000],
    ["M9", 205.000, 156.000],
    ["M9", 205.000, 184.000],
    ["M9", 205.000, 187.000],
    ["M9", 205.000, 190.000],
    ["M9", 205.000, 193.000],
    ["M9", 205.000, 196.000],
    ["M9", 205.000, 224.000],
    ["M9", 205.000, 227.000],
    ["M9", 205.000, 230.000],
    ["M9", 205.000, 233.000],
    ["M9", 205.000, 236.000],
    ["M9", 205.000, 264.000],
    ["M9", 205.000, 267.000],
    ["M9", 205.000, 270.000],
    ["M9", 205.000, 273.000],
    ["M9", 205.000, 276.000],
    ["M9", 205.000, 304.000],
    ["M9", 205.000, 307.000],
    ["M9", 205.000, 310.000],
    ["M9", 205.000, 313.000],
    ["M9", 205.000, 316.000],
    ["M9", 245.000, 24.000],
    ["M9", 245.000, 27.000],
    ["M9", 245.000, 30.000],
    ["M9", 245.000, 33.000],
    ["M9", 245.000, 36.000],
    ["M9", 245.000, 64.000],
    ["M9", 245.000, 67.000],
    ["M9", 245.000, 70.000],
    ["M9", 245.000, 73.000],
    ["M9", 245.000, 76.000],
    ["M9", 245.000, 104.000],
    ["M9", 245.000, 107.000],
    ["M9", 245.000, 110.000],
    ["M9", 245.000, 113.000],
    ["M9", 245.000, 116.000],
    ["M9", 245.000, 144.000],
    ["M9", 245.000, 147.000],
    ["M9", 245.000, 150.000],
    ["M9", 245.000, 153.000],
    ["M9", 245.000, 156.000],
    ["M9", 245.000, 184.000],
    ["M9", 245.000, 187.000],
    ["M9", 245.000, 190.000],
    ["M9", 245.000, 193.000],
    ["M9", 245.000, 196.000],
    ["M9", 245.000, 224.000],
    ["M9", 245.000, 227.000],
    ["M9", 245.000, 230.000],
    ["M9", 245.000, 233.000],
    ["M9", 245.000, 236.000],
    ["M9", 245.000, 264.000],
    ["M9", 245.000, 267.000],
    ["M9", 245.000, 270.000],
    ["M9", 245.000, 273.000],
    ["M9", 245.000, 276.000],
    ["M9", 245.000, 304.000],
    ["M9", 245.000, 307.000],
    ["M9", 245.000, 310.000],
    ["M9", 245.000, 313.000],
    ["M9", 245.000, 316.000],
    ["M9", 285.000, 24.000],
    ["M9", 285.000, 27.000],
    ["M9", 285.000, 30.000],
    ["M9", 285.000, 33.000],
    ["M9", 285.000, 36.000],
    ["M9", 285.000, 64.000],
    ["M9", 285.000, 67.000],
    ["M9", 285.000, 70.000],
    ["M9", 285.000, 73.000],
    ["M9", 285.000, 76.000],
    ["M9", 285.000, 104.000],
    ["M9", 285.000, 107.000],
    ["M9", 285.000, 110.000],
    ["M9", 285.000, 113.000],
    ["M9", 285.000, 116.000],
    ["M9", 285.000, 144.000],
    ["M9", 285.000, 147.000],
    ["M9", 285.000, 150.000],
    ["M9", 285.000, 153.000],
    ["M9", 285.000, 156.000],
    ["M9", 285.000, 184.000],
    ["M9", 285.000, 187.000],
    ["M9", 285.000, 190.000],
    ["M9", 285.000, 193.000],
    ["M9", 285.000, 196.000],
    ["M9", 285.000, 224.000],
    ["M9", 285.000, 227.000],
    ["M9", 285.000, 230.000],
    ["M9", 285.000, 233.000],
    ["M9", 285.000, 236.000],
    ["M9", 285.000, 264.000],
    ["M9", 285.000, 267.000],
    ["M9", 285.000, 270.000],
    ["M9", 285.000, 273.000],
    ["M9", 285.000, 276.000],
    ["M9", 285.000, 304.000],
    ["M9", 285.000, 307.000],
    ["M9", 285.000, 310.000],
    ["M9", 285.000, 313.000],
    ["M9", 285.000, 316.000],
    ["M9", 325.000, 24.000],
    ["M9", 325.000, 27.000],
    ["M9", 325.000, 30.000],
    ["M9", 325.000, 33.000],
    ["M9", 325.000, 36.000],
    ["M9", 325.000, 64.000],
    ["M9", 325.000, 67.000],
    ["M9", 325.000, 70.000],
    ["M9", 325.000, 73.000],
    ["M9", 325.000, 76.000],
    ["M9", 325.000, 104.000],
    ["M9", 325.000, 107.000],
    ["M9", 325.000, 110.000],
    ["M9", 325.000, 113.000],
    ["M9", 325.000, 116.000],
    ["M9", 325.000, 144.000],
    ["M9", 325.000, 147.000],
    ["M9", 325.000, 150.000],
    ["M9", 325.000, 153.000],
    ["M9", 325.000, 156.000],
    ["M9", 325.000, 184.000],
    ["M9", 325.000, 187.000],
    ["M9", 325.000, 190.000],
    ["M9", 325.000, 193.000],
    ["M9", 325.000, 196.000],
    ["M9", 325.000, 224.000],
    ["M9", 325.000, 227.000],
    ["M9", 325.000, 230.000],
    ["M9", 325.000, 233.000],
    ["M9", 325.000, 236.000],
    ["M9", 325.000, 264.000],
    ["M9", 325.000, 267.000],
    ["M9", 325.000, 270.000],
    ["M9", 325.000, 273.000],
    ["M9", 325.000, 276.000],
    ["M9", 325.000, 304.000],
    ["M9", 325.000, 307.000],
    ["M9", 325.000, 310.000],
    ["M9", 325.000, 313.000],
    ["M9", 325.000, 316.000],
    ["M9", 365.000, 24.000],
    ["M9", 365.000, 27.000],
    ["M9", 365.000, 30.000],
    ["M9", 365.000, 33.000],
    ["M9", 365.000, 36.000],
    ["M9", 365.000, 64.000],
    ["M9", 365.000, 67.000],
    ["M9", 365.000, 70.000],
    ["M9", 365.000, 73.000],
    ["M9", 365.000, 76.000],
    ["M9", 365.000, 104.000],
    ["M9", 365.000, 107.000],
    ["M9", 365.000, 110.000],
    ["M9", 365.000, 113.000],
    ["M9", 365.000, 116.000],
    ["M9", 365.000, 144.000],
    ["M9", 365.000, 147.000],
    ["M9", 365.000, 150.000],
    ["M9", 365.000, 153.000],
    ["M9", 365.000, 156.000],
    ["M9", 365.000, 184.000],
    ["M9", 365.000, 187.000],
    ["M9", 365.000, 190.000],
    ["M9", 365.000, 193.000],
    ["M9", 365.000, 196.000],
    ["M9", 365.000, 224.000],
    ["M9", 365.000, 227.000],
    ["M9", 365.000, 230.000],
    ["M9", 365.000, 233.000],
    ["M9", 365.000, 236.000],
    ["M9", 365.000, 264.000],
    ["M9", 365.000, 267.000],
    ["M9", 365.000, 270.000],
    ["M9", 365.000, 273.000],
    ["M9", 365.000, 276.000],
    ["M9", 365.000, 304.000],
    ["M9", 365.000, 307.000],
    ["M9", 365.000, 310.000],
    ["M9", 365.000, 313.000],
    ["M9", 365.000, 316.000],
    ["M9", 405.000, 24.000],
    ["M9", 405.000, 27.000],
    ["M9", 405.000, 30.000],
    ["M9", 405.000, 33.000],
    ["M9", 405.000, 36.000],
    ["M9", 405.000, 64.000],
    ["M9", 405.000, 67.000],
    ["M9", 405.000, 70.000],
    ["M9", 405.000, 73.000],
    ["M9", 405.000, 76.000],
    ["M9", 405.000, 104.000],
    ["M9", 405.000, 107.000],
    ["M9", 405.000, 110.000],
    ["M9", 405.000, 113.000],
    ["M9", 405.000, 116.000],
    ["M9", 405.000, 144.000],
    ["M9", 405.000, 147.000],
    ["M9", 405.000, 150.000],
    ["M9", 405.000, 153.000],
    ["M9", 405.000, 156.000],
    ["M9", 405.000, 184.000],
    ["M9", 405.000, 187.000],
    ["M9", 405.000, 190.000],
    ["M9", 405.000, 193.000],
    ["M9", 405.000, 196.000],
    ["M9", 405.000, 224.000],
    ["M9", 405.000, 227.000],
    ["M9", 405.000, 230.000],
    ["M9", 405.000, 233.000],
    ["M9", 405.000, 236.000],
    ["M9", 405.000, 264.000],
    ["M9", 405.000, 267.000],
    ["M9", 405.000, 270.000],
    ["M9", 405.000, 273.000],
    ["M9", 405.000, 276.000],
    ["M9", 405.000, 304.000],
    ["M9", 405.000, 307.000],
    ["M9", 405.000, 310.000],
    ["M9", 405.000, 313.000],
    ["M9", 405.000, 316.000],
    ["M9", 445.000, 24.000],
    ["M9", 445.000, 27.000],
    ["M9", 445.000, 30.000],
    ["M9", 445.000, 33.000],
    ["M9", 445.000, 36.000],
    ["M9", 445.000, 64.000],
    ["M9", 445.000, 67.000],
    ["M9", 445.000, 70.000],
    ["M9", 445.000, 73.000],
    ["M9", 445.000, 76.000],
    ["M9", 445.000, 104.000],
    ["M9", 445.000, 107.000],
    ["M9", 445.000, 110.000],
    ["M9", 445.000, 113.000],
    ["M9", 445.000, 116.000],
    ["M9", 445.000, 144.000],
    ["M9", 445.000, 147.000],
    ["M9", 445.000, 150.000],
    ["M9", 445.000, 153.000],
    ["M9", 445.000, 156.000],
    ["M9", 445.000, 184.000],
    ["M9", 445.000, 187.000],
    ["M9", 445.000, 190.000],
    ["M9", 445.000, 193.000],
    ["M9", 445.000, 196.000],
    ["M9", 445.000, 224.000],
    ["M9", 445.000, 227.000],
    ["M9", 445.000, 230.000],
    ["M9", 445.000, 233.000],
    ["M9", 445.000, 236.000],
    ["M9", 445.000, 264.000],
    ["M9", 445.000, 267.000],
    ["M9", 445.000, 270.000],
    ["M9", 445.000, 273.000],
    ["M9", 445.000, 276.000],
    ["M9", 445.000, 304.000],
    ["M9", 445.000, 307.000],
    ["M9", 445.000, 310.000],
    ["M9", 445.000, 313.000],
    ["M9", 445.000, 316.000],
    ["M9", 485.000, 24.000],
    ["M9", 485.000, 27.000],
    ["M9", 485.000, 30.000],
    ["M9", 485.000, 33.000],
    ["M9", 485.000, 36.000],
    ["M9", 485.000, 64.000],
    ["M9", 485.000, 67.000],
    ["M9", 485.000, 70.000],
    ["M9", 485.000, 73.000],
    ["M9", 485.000, 76.000],
    ["M9", 485.000, 104.000],
    ["M9", 485.000, 107.000],
    ["M9", 485.000, 110.000],
    ["M9", 485.000, 113.000],
    ["M9", 485.000, 116.000],
    ["M9", 485.000, 144.000],
    ["M9", 485.000, 147.000],
    ["M9", 485.000, 150.000],
    ["M9", 485.000, 153.000],
    ["M9", 485.000, 156.000],
    ["M9", 485.000, 184.000],
    ["M9", 485.000, 187.000],
    ["M9", 485.000, 190.000],
    ["M9", 485.000, 193.000],
    ["M9", 485.000, 196.000],
    ["M9", 485.000, 224.000],
    ["M9", 485.000, 227.000],
    ["M9", 485.000, 230.000],
    ["M9", 485.000, 233.000],
    ["M9", 485.000, 236.000],
    ["M9", 485.000, 264.000],
    ["M9", 485.000, 267.000],
    ["M9", 485.000, 270.000],
    ["M9", 485.000, 273.000],
    ["M9", 485.000, 276.000],
    ["M9", 485.000, 304.000],
    ["M9", 485.000, 307.000],
    ["M9", 485.000, 310.000],
    ["M9", 485.000, 313.000],
    ["M9", 485.000, 316.000],
    ["M9", 525.000, 24.000],
    ["M9", 525.000, 27.000],
    ["M9", 525.000, 30.000],
    ["M9", 525.000, 33.000],
    ["M9", 525.000, 36.000],
    ["M9", 525.000, 64.000],
    ["M9", 525.000, 67.000],
    ["M9", 525.000, 70.000],
    ["M9", 525.000, 73.000],
    ["M9", 525.000, 76.000],
    ["M9", 525.000, 104.000],
    ["M9", 525.000, 107.000],
    ["M9", 525.000, 110.000],
    ["M9", 525.000, 113.000],
    ["M9", 525.000, 116.000],
    ["M9", 525.000, 144.000],
    ["M9", 525.000, 147.000],
    ["M9", 525.000, 150.000],
    ["M9", 525.000, 153.000],
    ["M9", 525.000, 156.000],
    ["M9", 525.000, 184.000],
    ["M9", 525.000, 187.000],
    ["M9", 525.000, 190.000],
    ["M9", 525.000, 193.000],
    ["M9", 525.000, 196.000],
    ["M9", 525.000, 224.000],
    ["M9", 525.000, 227.000],
    ["M9", 525.000, 230.000],
    ["M9", 525.000, 233.000],
    ["M9", 525.000, 236.000],
    ["M9", 525.000, 264.000],
    ["M9", 525.000, 267.000],
    ["M9", 525.000, 270.000],
    ["M9", 525.000, 273.000],
    ["M9", 525.000, 276.000],
    ["M9", 525.000, 304.000],
    ["M9", 525.000, 307.000],
    ["M9", 525.000, 310.000],
    ["M9", 525.000, 313.000],
    ["M9", 525.000, 316.000],
    ["M9", 565.000, 24.000],
    ["M9", 565.000, 27.000],
    ["M9", 565.000, 30.000],
    ["M9", 565.000, 33.000],
    ["M9", 565.000, 36.000],
    ["M9", 565.000, 64.000],
    ["M9", 565.000, 67.000],
    ["M9", 565.000, 70.000],
    ["M9", 565.000, 73.000],
    ["M9", 565.000, 76.000],
    ["M9", 565.000, 104.000],
    ["M9", 565.000, 107.000],
    ["M9", 565.000, 110.000],
    ["M9", 565.000, 113.000],
    ["M9", 565.000, 116.000],
    ["M9", 565.000, 144.000],
    ["M9", 565.000, 147.000],
    ["M9", 565.000, 150.000],
    ["M9", 565.000, 153.000],
    ["M9", 565.000, 156.000],
    ["M9", 565.000, 184.000],
    ["M9", 565.000, 187.000],
    ["M9", 565.000, 190.000],
    ["M9", 565.000, 193.000],
    ["M9", 565.000, 196.000],
    ["M9", 565.000, 224.000],
    ["M9", 565.000, 227.000],
    ["M9", 565.000, 230.000],
    ["M9", 565.000, 233.000],
    ["M9", 565.000, 236.000],
    ["M9", 565.000, 264.000],
    ["M9", 565.000, 267.000],
    ["M9", 565.000, 270.000],
    ["M9", 565.000, 273.000],
    ["M9", 565.000, 276.000],
    ["M9", 565.000, 304.000],
    ["M9", 565.000, 307.000],
    ["M9", 565.000, 310.000],
    ["M9", 565.000, 313.000],
    ["M9", 565.000, 316.000],
    ["M9", 605.000, 24.000],
    ["M9", 605.000, 27.000],
    ["M9", 605.000, 30.000],
    ["M9", 605.000, 33.000],
    ["M9", 605.000, 36.000],
    ["M9", 605.000, 64.000],
    ["M9", 605.000, 67.000],
    ["M9", 605.000, 70.000],
    ["M9", 605.000, 73.000],
    ["M9", 605.000, 76.000],
    ["M9", 605.000, 104.000],
    ["M9", 605.000, 107.000],
    ["M9", 605.000, 110.000],
    ["M9", 605.000, 113.000],
    ["M9", 605.000, 116.000],
    ["M9", 605.000, 144.000],
    ["M9", 605.000, 147.000],
    ["M9", 605.000, 150.000],
    ["M9", 605.000, 153.000],
    ["M9", 605.000, 156.000],
    ["M9", 605.000, 184.000],
    ["M9", 605.000, 187.000],
    ["M9", 605.000, 190.000],
    ["M9", 605.000, 193.000],
    ["M9", 605.000, 196.000],
    ["M9", 605.000, 224.000],
    ["M9", 605.000, 227.000],
    ["M9", 605.000, 230.000],
    ["M9", 605.000, 233.000],
    ["M9", 605.000, 236.000],
    ["M9", 605.000, 264.000],
    ["M9", 605.000, 267.000],
    ["M9", 605.000, 270.000],
    ["M9", 605.000, 273.000],
    ["M9", 605.000, 276.000],
    ["M9", 605.000, 304.000],
    ["M9", 605.000, 307.000],
    ["M9", 605.000, 310.000],
    ["M9", 605.000, 313.000],
    ["M9", 605.000, 316.000],
    ["M9", 645.000, 24.000],
    ["M9", 645.000, 27.000],
    ["M9", 645.000, 30.000],
    ["M9", 645.000, 33.000],
    ["M9", 645.000, 36.000],
    ["M9", 645.000, 64.000],
    ["M9", 645.000, 67.000],
    ["M9", 645.000, 70.000],
    ["M9", 645.000, 73.000],
    ["M9", 645.000, 76.000],
    ["M9", 645.000, 104.000],
    ["M9", 645.000, 107.000],
    ["M9", 645.000, 110.000],
    ["M9", 645.000, 113.000],
    ["M9", 645.000, 116.000],
    ["M9", 645.000, 144.000],
    ["M9", 645.000, 147.000],
    ["M9", 645.000, 150.000],
    ["M9", 645.000, 153.000],
    ["M9", 645.000, 156.000],
    ["M9", 645.000, 184.000],
    ["M9", 645.000, 187.000],
    ["M9", 645.000, 190.000],
    ["M9", 645.000, 193.000],
    ["M9", 645.000, 196.000],
    ["M9", 645.000, 224.000],
    ["M9", 645.000, 227.000],
    ["M9", 645.000, 230.000],
    ["M9", 645.000, 233.000],
    ["M9", 645.000, 236.000],
    ["M9", 645.000, 264.000],
    ["M9", 645.000, 267.000],
    ["M9", 645.000, 270.000],
    ["M9", 645.000, 273.000],
    ["M9", 645.000, 276.000],
    ["M9", 645.000, 304.000],
    ["M9", 645.000, 307.000],
    ["M9", 645.000, 310.000],
    ["M9", 645.000, 313.000],
    ["M9", 645.000, 316.000]
]
