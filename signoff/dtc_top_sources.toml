# Written by flow/power_sources.py from build/dtc_top/top_finish.def: do not edit
# Bumps every 40 um on each rail's M9 straps, points [-6.0, -3.0, 0.0, 3.0, 6.0] um along a strap

[power]
sources.VDD = [
    ["M9", 7.500, 7.000],
    ["M9", 7.500, 10.000],
    ["M9", 7.500, 13.000],
    ["M9", 7.500, 16.000],
    ["M9", 7.500, 44.000],
    ["M9", 7.500, 47.000],
    ["M9", 7.500, 50.000],
    ["M9", 7.500, 53.000],
    ["M9", 7.500, 56.000],
    ["M9", 7.500, 84.000],
    ["M9", 7.500, 87.000],
    ["M9", 7.500, 90.000],
    ["M9", 7.500, 93.000],
    ["M9", 7.500, 96.000],
    ["M9", 7.500, 124.000],
    ["M9", 7.500, 127.000],
    ["M9", 7.500, 130.000],
    ["M9", 7.500, 133.000],
    ["M9", 7.500, 136.000],
    ["M9", 7.500, 164.000],
    ["M9", 7.500, 167.000],
    ["M9", 7.500, 170.000],
    ["M9", 7.500, 173.000],
    ["M9", 7.500, 176.000],
    ["M9", 7.500, 204.000],
    ["M9", 7.500, 207.000],
    ["M9", 7.500, 210.000],
    ["M9", 7.500, 213.000],
    ["M9", 7.500, 216.000],
    ["M9", 7.500, 244.000],
    ["M9", 7.500, 247.000],
    ["M9", 7.500, 250.000],
    ["M9", 7.500, 253.000],
    ["M9", 7.500, 256.000],
    ["M9", 7.500, 284.000],
    ["M9", 7.500, 287.000],
    ["M9", 7.500, 290.000],
    ["M9", 7.500, 293.000],
    ["M9", 7.500, 296.000],
    ["M9", 7.500, 324.000],
    ["M9", 7.500, 327.000],
    ["M9", 7.500, 330.000],
    ["M9", 7.500, 333.000],
    ["M9", 7.500, 336.000],
    ["M9", 47.500, 7.000],
    ["M9", 47.500, 10.000],
    ["M9", 47.500, 13.000],
    ["M9", 47.500, 16.000],
    ["M9", 47.500, 44.000],
    ["M9", 47.500, 47.000],
    ["M9", 47.500, 50.000],
    ["M9", 47.500, 53.000],
    ["M9", 47.500, 56.000],
    ["M9", 47.500, 84.000],
    ["M9", 47.500, 87.000],
    ["M9", 47.500, 90.000],
    ["M9", 47.500, 93.000],
    ["M9", 47.500, 96.000],
    ["M9", 47.500, 124.000],
    ["M9", 47.500, 127.000],
    ["M9", 47.500, 130.000],
    ["M9", 47.500, 133.000],
    ["M9", 47.500, 136.000],
    ["M9", 47.500, 164.000],
    ["M9", 47.500, 167.000],
    ["M9", 47.500, 170.000],
    ["M9", 47.500, 173.000],
    ["M9", 47.500, 176.000],
    ["M9", 47.500, 204.000],
    ["M9", 47.500, 207.000],
    ["M9", 47.500, 210.000],
    ["M9", 47.500, 213.000],
    ["M9", 47.500, 216.000],
    ["M9", 47.500, 244.000],
    ["M9", 47.500, 247.000],
    ["M9", 47.500, 250.000],
    ["M9", 47.500, 253.000],
    ["M9", 47.500, 256.000],
    ["M9", 47.500, 284.000],
    ["M9", 47.500, 287.000],
    ["M9", 47.500, 290.000],
    ["M9", 47.500, 293.000],
    ["M9", 47.500, 296.000],
    ["M9", 47.500, 324.000],
    ["M9", 47.500, 327.000],
    ["M9", 47.500, 330.000],
    ["M9", 47.500, 333.000],
    ["M9", 47.500, 336.000],
    ["M9", 87.500, 7.000],
    ["M9", 87.500, 10.000],
    ["M9", 87.500, 13.000],
    ["M9", 87.500, 16.000],
    ["M9", 87.500, 44.000],
    ["M9", 87.500, 47.000],
    ["M9", 87.500, 50.000],
    ["M9", 87.500, 53.000],
    ["M9", 87.500, 56.000],
    ["M9", 87.500, 84.000],
    ["M9", 87.500, 87.000],
    ["M9", 87.500, 90.000],
    ["M9", 87.500, 93.000],
    ["M9", 87.500, 96.000],
    ["M9", 87.500, 124.000],
    ["M9", 87.500, 127.000],
    ["M9", 87.500, 130.000],
    ["M9", 87.500, 133.000],
    ["M9", 87.500, 136.000],
    ["M9", 87.500, 164.000],
    ["M9", 87.500, 167.000],
    ["M9", 87.500, 170.000],
    ["M9", 87.500, 173.000],
    ["M9", 87.500, 176.000],
    ["M9", 87.500, 204.000],
    ["M9", 87.500, 207.000],
    ["M9", 87.500, 210.000],
    ["M9", 87.500, 213.000],
    ["M9", 87.500, 216.000],
    ["M9", 87.500, 244.000],
    ["M9", 87.500, 247.000],
    ["M9", 87.500, 250.000],
    ["M9", 87.500, 253.000],
    ["M9", 87.500, 256.000],
    ["M9", 87.500, 284.000],
    ["M9", 87.500, 287.000],
    ["M9", 87.500, 290.000],
    ["M9", 87.500, 293.000],
    ["M9", 87.500, 296.000],
    ["M9", 87.500, 324.000],
    ["M9", 87.500, 327.000],
    ["M9", 87.500, 330.000],
    ["M9", 87.500, 333.000],
    ["M9", 87.500, 336.000],
    ["M9", 127.500, 7.000],
    ["M9", 127.500, 10.000],
    ["M9", 127.500, 13.000],
    ["M9", 127.500, 16.000],
    ["M9", 127.500, 44.000],
    ["M9", 127.500, 47.000],
    ["M9", 127.500, 50.000],
    ["M9", 127.500, 53.000],
    ["M9", 127.500, 56.000],
    ["M9", 127.500, 84.000],
    ["M9", 127.500, 87.000],
    ["M9", 127.500, 90.000],
    ["M9", 127.500, 93.000],
    ["M9", 127.500, 96.000],
    ["M9", 127.500, 124.000],
    ["M9", 127.500, 127.000],
    ["M9", 127.500, 130.000],
    ["M9", 127.500, 133.000],
    ["M9", 127.500, 136.000],
    ["M9", 127.500, 164.000],
    ["M9", 127.500, 167.000],
    ["M9", 127.500, 170.000],
    ["M9", 127.500, 173.000],
    ["M9", 127.500, 176.000],
    ["M9", 127.500, 204.000],
    ["M9", 127.500, 207.000],
    ["M9", 127.500, 210.000],
    ["M9", 127.500, 213.000],
    ["M9", 127.500, 216.000],
    ["M9", 127.500, 244.000],
    ["M9", 127.500, 247.000],
    ["M9", 127.500, 250.000],
    ["M9", 127.500, 253.000],
    ["M9", 127.500, 256.000],
    ["M9", 127.500, 284.000],
    ["M9", 127.500, 287.000],
    ["M9", 127.500, 290.000],
    ["M9", 127.500, 293.000],
    ["M9", 127.500, 296.000],
    ["M9", 127.500, 324.000],
    ["M9", 127.500, 327.000],
    ["M9", 127.500, 330.000],
    ["M9", 127.500, 333.000],
    ["M9", 127.500, 336.000],
    ["M9", 167.500, 7.000],
    ["M9", 167.500, 10.000],
    ["M9", 167.500, 13.000],
    ["M9", 167.500, 16.000],
    ["M9", 167.500, 44.000],
    ["M9", 167.500, 47.000],
    ["M9", 167.500, 50.000],
    ["M9", 167.500, 53.000],
    ["M9", 167.500, 56.000],
    ["M9", 167.500, 84.000],
    ["M9", 167.500, 87.000],
    ["M9", 167.500, 90.000],
    ["M9", 167.500, 93.000],
    ["M9", 167.500, 96.000],
    ["M9", 167.500, 124.000],
    ["M9", 167.500, 127.000],
    ["M9", 167.500, 130.000],
    ["M9", 167.500, 133.000],
    ["M9", 167.500, 136.000],
    ["M9", 167.500, 164.000],
    ["M9", 167.500, 167.000],
    ["M9", 167.500, 170.000],
    ["M9", 167.500, 173.000],
    ["M9", 167.500, 176.000],
    ["M9", 167.500, 204.000],
    ["M9", 167.500, 207.000],
    ["M9", 167.500, 210.000],
    ["M9", 167.500, 213.000],
    ["M9", 167.500, 216.000],
    ["M9", 167.500, 244.000],
    ["M9", 167.500, 247.000],
    ["M9", 167.500, 250.000],
    ["M9", 167.500, 253.000],
    ["M9", 167.500, 256.000],
    ["M9", 167.500, 284.000],
    ["M9", 167.500, 287.000],
    ["M9", 167.500, 290.000],
    ["M9", 167.500, 293.000],
    ["M9", 167.500, 296.000],
    ["M9", 167.500, 324.000],
    ["M9", 167.500, 327.000],
    ["M9", 167.500, 330.000],
    ["M9", 167.500, 333.000],
    ["M9", 167.500, 336.000],
    ["M9", 207.500, 7.000],
    ["M9", 207.500, 10.000],
    ["M9", 207.500, 13.000],
    ["M9", 207.500, 16.000],
    ["M9", 207.500, 44.000],
    ["M9", 207.500, 47.000],
    ["M9", 207.500, 50.000],
    ["M9", 207.500, 53.000],
    ["M9", 207.500, 56.000],
    ["M9", 207.500, 84.000],
    ["M9", 207.500, 87.000],
    ["M9", 207.500, 90.000],
    ["M9", 207.500, 93.000],
    ["M9", 207.500, 96.000],
    ["M9", 207.500, 124.000],
    ["M9", 207.500, 127.000],
    ["M9", 207.500, 130.000],
    ["M9", 207.500, 133.000],
    ["M9", 207.500, 136.000],
    ["M9", 207.500, 164.000],
    ["M9", 207.500, 167.000],
    ["M9", 207.500, 170.000],
    ["M9", 207.500, 173.000],
    ["M9", 207.500, 176.000],
    ["M9", 207.500, 204.000],
    ["M9", 207.500, 207.000],
    ["M9", 207.500, 210.000],
    ["M9", 207.500, 213.000],
    ["M9", 207.500, 216.000],
    ["M9", 207.500, 244.000],
    ["M9", 207.500, 247.000],
    ["M9", 207.500, 250.000],
    ["M9", 207.500, 253.000],
    ["M9", 207.500, 256.000],
    ["M9", 207.500, 284.000],
    ["M9", 207.500, 287.000],
    ["M9", 207.500, 290.000],
    ["M9", 207.500, 293.000],
    ["M9", 207.500, 296.000],
    ["M9", 207.500, 324.000],
    ["M9", 207.500, 327.000],
    ["M9", 207.500, 330.000],
    ["M9", 207.500, 333.000],
    ["M9", 207.500, 336.000],
    ["M9", 247.500, 7.000],
    ["M9", 247.500, 10.000],
    ["M9", 247.500, 13.000],
    ["M9", 247.500, 16.000],
    ["M9", 247.500, 44.000],
    ["M9", 247.500, 47.000],
    ["M9", 247.500, 50.000],
    ["M9", 247.500, 53.000],
    ["M9", 247.500, 56.000],
    ["M9", 247.500, 84.000],
    ["M9", 247.500, 87.000],
    ["M9", 247.500, 90.000],
    ["M9", 247.500, 93.000],
    ["M9", 247.500, 96.000],
    ["M9", 247.500, 124.000],
    ["M9", 247.500, 127.000],
    ["M9", 247.500, 130.000],
    ["M9", 247.500, 133.000],
    ["M9", 247.500, 136.000],
    ["M9", 247.500, 164.000],
    ["M9", 247.500, 167.000],
    ["M9", 247.500, 170.000],
    ["M9", 247.500, 173.000],
    ["M9", 247.500, 176.000],
    ["M9", 247.500, 204.000],
    ["M9", 247.500, 207.000],
    ["M9", 247.500, 210.000],
    ["M9", 247.500, 213.000],
    ["M9", 247.500, 216.000],
    ["M9", 247.500, 244.000],
    ["M9", 247.500, 247.000],
    ["M9", 247.500, 250.000],
    ["M9", 247.500, 253.000],
    ["M9", 247.500, 256.000],
    ["M9", 247.500, 284.000],
    ["M9", 247.500, 287.000],
    ["M9", 247.500, 290.000],
    ["M9", 247.500, 293.000],
    ["M9", 247.500, 296.000],
    ["M9", 247.500, 324.000],
    ["M9", 247.500, 327.000],
    ["M9", 247.500, 330.000],
    ["M9", 247.500, 333.000],
    ["M9", 247.500, 336.000],
    ["M9", 287.500, 7.000],
    ["M9", 287.500, 10.000],
    ["M9", 287.500, 13.000],
    ["M9", 287.500, 16.000],
    ["M9", 287.500, 44.000],
    ["M9", 287.500, 47.000],
    ["M9", 287.500, 50.000],
    ["M9", 287.500, 53.000],
    ["M9", 287.500, 56.000],
    ["M9", 287.500, 84.000],
    ["M9", 287.500, 87.000],
    ["M9", 287.500, 90.000],
    ["M9", 287.500, 93.000],
    ["M9", 287.500, 96.000],
    ["M9", 287.500, 124.000],
    ["M9", 287.500, 127.000],
    ["M9", 287.500, 130.000],
    ["M9", 287.500, 133.000],
    ["M9", 287.500, 136.000],
    ["M9", 287.500, 164.000],
    ["M9", 287.500, 167.000],
    ["M9", 287.500, 170.000],
    ["M9", 287.500, 173.000],
    ["M9", 287.500, 176.000],
    ["M9", 287.500, 204.000],
    ["M9", 287.500, 207.000],
    ["M9", 287.500, 210.000],
    ["M9", 287.500, 213.000],
    ["M9", 287.500, 216.000],
    ["M9", 287.500, 244.000],
    ["M9", 287.500, 247.000],
    ["M9", 287.500, 250.000],
    ["M9", 287.500, 253.000],
    ["M9", 287.500, 256.000],
    ["M9", 287.500, 284.000],
    ["M9", 287.500, 287.000],
    ["M9", 287.500, 290.000],
    ["M9", 287.500, 293.000],
    ["M9", 287.500, 296.000],
    ["M9", 287.500, 324.000],
    ["M9", 287.500, 327.000],
    ["M9", 287.500, 330.000],
    ["M9", 287.500, 333.000],
    ["M9", 287.500, 336.000],
    ["M9", 327.500, 7.000],
    ["M9", 327.500, 10.000],
    ["M9", 327.500, 13.000],
    ["M9", 327.500, 16.000],
    ["M9", 327.500, 44.000],
    ["M9", 327.500, 47.000],
    ["M9", 327.500, 50.000],
    ["M9", 327.500, 53.000],
    ["M9", 327.500, 56.000],
    ["M9", 327.500, 84.000],
    ["M9", 327.500, 87.000],
    ["M9", 327.500, 90.000],
    ["M9", 327.500, 93.000],
    ["M9", 327.500, 96.000],
    ["M9", 327.500, 124.000],
    ["M9", 327.500, 127.000],
    ["M9", 327.500, 130.000],
    ["M9", 327.500, 133.000],
    ["M9", 327.500, 136.000],
    ["M9", 327.500, 164.000],
    ["M9", 327.500, 167.000],
    ["M9", 327.500, 170.000],
    ["M9", 327.500, 173.000],
    ["M9", 327.500, 176.000],
    ["M9", 327.500, 204.000],
    ["M9", 327.500, 207.000],
    ["M9", 327.500, 210.000],
    ["M9", 327.500, 213.000],
    ["M9", 327.500, 216.000],
    ["M9", 327.500, 244.000],
    ["M9", 327.500, 247.000],
    ["M9", 327.500, 250.000],
    ["M9", 327.500, 253.000],
    ["M9", 327.500, 256.000],
    ["M9", 327.500, 284.000],
    ["M9", 327.500, 287.000],
    ["M9", 327.500, 290.000],
    ["M9", 327.500, 293.000],
    ["M9", 327.500, 296.000],
    ["M9", 327.500, 324.000],
    ["M9", 327.500, 327.000],
    ["M9", 327.500, 330.000],
    ["M9", 327.500, 333.000],
    ["M9", 327.500, 336.000],
    ["M9", 367.500, 7.000],
    ["M9", 367.500, 10.000],
    ["M9", 367.500, 13.000],
    ["M9", 367.500, 16.000],
    ["M9", 367.500, 44.000],
    ["M9", 367.500, 47.000],
    ["M9", 367.500, 50.000],
    ["M9", 367.500, 53.000],
    ["M9", 367.500, 56.000],
    ["M9", 367.500, 84.000],
    ["M9", 367.500, 87.000],
    ["M9", 367.500, 90.000],
    ["M9", 367.500, 93.000],
    ["M9", 367.500, 96.000],
    ["M9", 367.500, 124.000],
    ["M9", 367.500, 127.000],
    ["M9", 367.500, 130.000],
    ["M9", 367.500, 133.000],
    ["M9", 367.500, 136.000],
    ["M9", 367.500, 164.000],
    ["M9", 367.500, 167.000],
    ["M9", 367.500, 170.000],
    ["M9", 367.500, 173.000],
    ["M9", 367.500, 176.000],
    ["M9", 367.500, 204.000],
    ["M9", 367.500, 207.000],
    ["M9", 367.500, 210.000],
    ["M9", 367.500, 213.000],
    ["M9", 367.500, 216.000],
    ["M9", 367.500, 244.000],
    ["M9", 367.500, 247.000],
    ["M9", 367.500, 250.000],
    ["M9", 367.500, 253.000],
    ["M9", 367.500, 256.000],
    ["M9", 367.500, 284.000],
    ["M9", 367.500, 287.000],
    ["M9", 367.500, 290.000],
    ["M9", 367.500, 293.000],
    ["M9", 367.500, 296.000],
    ["M9", 367.500, 324.000],
    ["M9", 367.500, 327.000],
    ["M9", 367.500, 330.000],
    ["M9", 367.500, 333.000],
    ["M9", 367.500, 336.000],
    ["M9", 407.500, 7.000],
    ["M9", 407.500, 10.000],
    ["M9", 407.500, 13.000],
    ["M9", 407.500, 16.000],
    ["M9", 407.500, 44.000],
    ["M9", 407.500, 47.000],
    ["M9", 407.500, 50.000],
    ["M9", 407.500, 53.000],
    ["M9", 407.500, 56.000],
    ["M9", 407.500, 84.000],
    ["M9", 407.500, 87.000],
    ["M9", 407.500, 90.000],
    ["M9", 407.500, 93.000],
    ["M9", 407.500, 96.000],
    ["M9", 407.500, 124.000],
    ["M9", 407.500, 127.000],
    ["M9", 407.500, 130.000],
    ["M9", 407.500, 133.000],
    ["M9", 407.500, 136.000],
    ["M9", 407.500, 164.000],
    ["M9", 407.500, 167.000],
    ["M9", 407.500, 170.000],
    ["M9", 407.500, 173.000],
    ["M9", 407.500, 176.000],
    ["M9", 407.500, 204.000],
    ["M9", 407.500, 207.000],
    ["M9", 407.500, 210.000],
    ["M9", 407.500, 213.000],
    ["M9", 407.500, 216.000],
    ["M9", 407.500, 244.000],
    ["M9", 407.500, 247.000],
    ["M9", 407.500, 250.000],
    ["M9", 407.500, 253.000],
    ["M9", 407.500, 256.000],
    ["M9", 407.500, 284.000],
    ["M9", 407.500, 287.000],
    ["M9", 407.500, 290.000],
    ["M9", 407.500, 293.000],
    ["M9", 407.500, 296.000],
    ["M9", 407.500, 324.000],
    ["M9", 407.500, 327.000],
    ["M9", 407.500, 330.000],
    ["M9", 407.500, 333.000],
    ["M9", 407.500, 336.000],
    ["M9", 447.500, 7.000],
    ["M9", 447.500, 10.000],
    ["M9", 447.500, 13.000],
    ["M9", 447.500, 16.000],
    ["M9", 447.500, 44.000],
    ["M9", 447.500, 47.000],
    ["M9", 447.500, 50.000],
    ["M9", 447.500, 53.000],
    ["M9", 447.500, 56.000],
    ["M9", 447.500, 84.000],
    ["M9", 447.500, 87.000],
    ["M9", 447.500, 90.000],
    ["M9", 447.500, 93.000],
    ["M9", 447.500, 96.000],
    ["M9", 447.500, 124.000],
    ["M9", 447.500, 127.000],
    ["M9", 447.500, 130.000],
    ["M9", 447.500, 133.000],
    ["M9", 447.500, 136.000],
    ["M9", 447.500, 164.000],
    ["M9", 447.500, 167.000],
    ["M9", 447.500, 170.000],
    ["M9", 447.500, 173.000],
    ["M9", 447.500, 176.000],
    ["M9", 447.500, 204.000],
    ["M9", 447.500, 207.000],
    ["M9", 447.500, 210.000],
    ["M9", 447.500, 213.000],
    ["M9", 447.500, 216.000],
    ["M9", 447.500, 244.000],
    ["M9", 447.500, 247.000],
    ["M9", 447.500, 250.000],
    ["M9", 447.500, 253.000],
    ["M9", 447.500, 256.000],
    ["M9", 447.500, 284.000],
    ["M9", 447.500, 287.000],
    ["M9", 447.500, 290.000],
    ["M9", 447.500, 293.000],
    ["M9", 447.500, 296.000],
    ["M9", 447.500, 324.000],
    ["M9", 447.500, 327.000],
    ["M9", 447.500, 330.000],
    ["M9", 447.500, 333.000],
    ["M9", 447.500, 336.000],
    ["M9", 487.500, 7.000],
    ["M9", 487.500, 10.000],
    ["M9", 487.500, 13.000],
    ["M9", 487.500, 16.000],
    ["M9", 487.500, 44.000],
    ["M9", 487.500, 47.000],
    ["M9", 487.500, 50.000],
    ["M9", 487.500, 53.000],
    ["M9", 487.500, 56.000],
    ["M9", 487.500, 84.000],
    ["M9", 487.500, 87.000],
    ["M9", 487.500, 90.000],
    ["M9", 487.500, 93.000],
    ["M9", 487.500, 96.000],
    ["M9", 487.500, 124.000],
    ["M9", 487.500, 127.000],
    ["M9", 487.500, 130.000],
    ["M9", 487.500, 133.000],
    ["M9", 487.500, 136.000],
    ["M9", 487.500, 164.000],
    ["M9", 487.500, 167.000],
    ["M9", 487.500, 170.000],
    ["M9", 487.500, 173.000],
    ["M9", 487.500, 176.000],
    ["M9", 487.500, 204.000],
    ["M9", 487.500, 207.000],
    ["M9", 487.500, 210.000],
    ["M9", 487.500, 213.000],
    ["M9", 487.500, 216.000],
    ["M9", 487.500, 244.000],
    ["M9", 487.500, 247.000],
    ["M9", 487.500, 250.000],
    ["M9", 487.500, 253.000],
    ["M9", 487.500, 256.000],
    ["M9", 487.500, 284.000],
    ["M9", 487.500, 287.000],
    ["M9", 487.500, 290.000],
    ["M9", 487.500, 293.000],
    ["M9", 487.500, 296.000],
    ["M9", 487.500, 324.000],
    ["M9", 487.500, 327.000],
    ["M9", 487.500, 330.000],
    ["M9", 487.500, 333.000],
    ["M9", 487.500, 336.000],
    ["M9", 527.500, 7.000],
    ["M9", 527.500, 10.000],
    ["M9", 527.500, 13.000],
    ["M9", 527.500, 16.000],
    ["M9", 527.500, 44.000],
    ["M9", 527.500, 47.000],
    ["M9", 527.500, 50.000],
    ["M9", 527.500, 53.000],
    ["M9", 527.500, 56.000],
    ["M9", 527.500, 84.000],
    ["M9", 527.500, 87.000],
    ["M9", 527.500, 90.000],
    ["M9", 527.500, 93.000],
    ["M9", 527.500, 96.000],
    ["M9", 527.500, 124.000],
    ["M9", 527.500, 127.000],
    ["M9", 527.500, 130.000],
    ["M9", 527.500, 133.000],
    ["M9", 527.500, 136.000],
    ["M9", 527.500, 164.000],
    ["M9", 527.500, 167.000],
    ["M9", 527.500, 170.000],
    ["M9", 527.500, 173.000],
    ["M9", 527.500, 176.000],
    ["M9", 527.500, 204.000],
    ["M9", 527.500, 207.000],
    ["M9", 527.500, 210.000],
    ["M9", 527.500, 213.000],
    ["M9", 527.500, 216.000],
    ["M9", 527.500, 244.000],
    ["M9", 527.500, 247.000],
    ["M9", 527.500, 250.000],
    ["M9", 527.500, 253.000],
    ["M9", 527.500, 256.000],
    ["M9", 527.500, 284.000],
    ["M9", 527.500, 287.000],
    ["M9", 527.500, 290.000],
    ["M9", 527.500, 293.000],
    ["M9", 527.500, 296.000],
    ["M9", 527.500, 324.000],
    ["M9", 527.500, 327.000],
    ["M9", 527.500, 330.000],
    ["M9", 527.500, 333.000],
    ["M9", 527.500, 336.000],
    ["M9", 567.500, 7.000],
    ["M9", 567.500, 10.000],
    ["M9", 567.500, 13.000],
    ["M9", 567.500, 16.000],
    ["M9", 567.500, 44.000],
    ["M9", 567.500, 47.000],
    ["M9", 567.500, 50.000],
    ["M9", 567.500, 53.000],
    ["M9", 567.500, 56.000],
    ["M9", 567.500, 84.000],
    ["M9", 567.500, 87.000],
    ["M9", 567.500, 90.000],
    ["M9", 567.500, 93.000],
    ["M9", 567.500, 96.000],
    ["M9", 567.500, 124.000],
    ["M9", 567.500, 127.000],
    ["M9", 567.500, 130.000],
    ["M9", 567.500, 133.000],
    ["M9", 567.500, 136.000],
    ["M9", 567.500, 164.000],
    ["M9", 567.500, 167.000],
    ["M9", 567.500, 170.000],
    ["M9", 567.500, 173.000],
    ["M9", 567.500, 176.000],
    ["M9", 567.500, 204.000],
    ["M9", 567.500, 207.000],
    ["M9", 567.500, 210.000],
    ["M9", 567.500, 213.000],
    ["M9", 567.500, 216.000],
    ["M9", 567.500, 244.000],
    ["M9", 567.500, 247.000],
    ["M9", 567.500, 250.000],
    ["M9", 567.500, 253.000],
    ["M9", 567.500, 256.000],
    ["M9", 567.500, 284.000],
    ["M9", 567.500, 287.000],
    ["M9", 567.500, 290.000],
    ["M9", 567.500, 293.000],
    ["M9", 567.500, 296.000],
    ["M9", 567.500, 324.000],
    ["M9", 567.500, 327.000],
    ["M9", 567.500, 330.000],
    ["M9", 567.500, 333.000],
    ["M9", 567.500, 336.000],
    ["M9", 607.500, 7.000],
    ["M9", 607.500, 10.000],
    ["M9", 607.500, 13.000],
    ["M9", 607.500, 16.000],
    ["M9", 607.500, 44.000],
    ["M9", 607.500, 47.000],
    ["M9", 607.500, 50.000],
    ["M9", 607.500, 53.000],
    ["M9", 607.500, 56.000],
    ["M9", 607.500, 84.000],
    ["M9", 607.500, 87.000],
    ["M9", 607.500, 90.000],
    ["M9", 607.500, 93.000],
    ["M9", 607.500, 96.000],
    ["M9", 607.500, 124.000],
    ["M9", 607.500, 127.000],
    ["M9", 607.500, 130.000],
    ["M9", 607.500, 133.000],
    ["M9", 607.500, 136.000],
    ["M9", 607.500, 164.000],
    ["M9", 607.500, 167.000],
    ["M9", 607.500, 170.000],
    ["M9", 607.500, 173.000],
    ["M9", 607.500, 176.000],
    ["M9", 607.500, 204.000],
    ["M9", 607.500, 207.000],
    ["M9", 607.500, 210.000],
    ["M9", 607.500, 213.000],
    ["M9", 607.500, 216.000],
    ["M9", 607.500, 244.000],
    ["M9", 607.500, 247.000],
    ["M9", 607.500, 250.000],
    ["M9", 607.500, 253.000],
    ["M9", 607.500, 256.000],
    ["M9", 607.500, 284.000],
    ["M9", 607.500, 287.000],
    ["M9", 607.500, 290.000],
    ["M9", 607.500, 293.000],
    ["M9", 607.500, 296.000],
    ["M9", 607.500, 324.000],
    ["M9", 607.500, 327.000],
    ["M9", 607.500, 330.000],
    ["M9", 607.500, 333.000],
    ["M9", 607.500, 336.000],
    ["M9", 647.500, 7.000],
    ["M9", 647.500, 10.000],
    ["M9", 647.500, 13.000],
    ["M9", 647.500, 16.000],
    ["M9", 647.500, 44.000],
    ["M9", 647.500, 47.000],
    ["M9", 647.500, 50.000],
    ["M9", 647.500, 53.000],
    ["M9", 647.500, 56.000],
    ["M9", 647.500, 84.000],
    ["M9", 647.500, 87.000],
    ["M9", 647.500, 90.000],
    ["M9", 647.500, 93.000],
    ["M9", 647.500, 96.000],
    ["M9", 647.500, 124.000],
    ["M9", 647.500, 127.000],
    ["M9", 647.500, 130.000],
    ["M9", 647.500, 133.000],
    ["M9", 647.500, 136.000],
    ["M9", 647.500, 164.000],
    ["M9", 647.500, 167.000],
    ["M9", 647.500, 170.000],
    ["M9", 647.500, 173.000],
    ["M9", 647.500, 176.000],
    ["M9", 647.500, 204.000],
    ["M9", 647.500, 207.000],
    ["M9", 647.500, 210.000],
    ["M9", 647.500, 213.000],
    ["M9", 647.500, 216.000],
    ["M9", 647.500, 244.000],
    ["M9", 647.500, 247.000],
    ["M9", 647.500, 250.000],
    ["M9", 647.500, 253.000],
    ["M9", 647.500, 256.000],
    ["M9", 647.500, 284.000],
    ["M9", 647.500, 287.000],
    ["M9", 647.500, 290.000],
    ["M9", 647.500, 293.000],
    ["M9", 647.500, 296.000],
    ["M9", 647.500, 324.000],
    ["M9", 647.500, 327.000],
    ["M9", 647.500, 330.000],
    ["M9", 647.500, 333.000],
    ["M9", 647.500, 336.000]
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
