# Written by flow/power_sources.py from build/dtc_top/top_finish.def: do not edit
# Bumps every 40 um on each rail's M9 straps, points [-6.0, -3.0, 0.0, 3.0, 6.0] um along a strap

[power]
sources.VDD = [
    ["M9", 15.000, 16.000],
    ["M9", 15.000, 44.000],
    ["M9", 15.000, 47.000],
    ["M9", 15.000, 50.000],
    ["M9", 15.000, 53.000],
    ["M9", 15.000, 56.000],
    ["M9", 15.000, 84.000],
    ["M9", 15.000, 87.000],
    ["M9", 15.000, 90.000],
    ["M9", 15.000, 93.000],
    ["M9", 15.000, 96.000],
    ["M9", 15.000, 124.000],
    ["M9", 15.000, 127.000],
    ["M9", 15.000, 130.000],
    ["M9", 15.000, 133.000],
    ["M9", 15.000, 136.000],
    ["M9", 15.000, 164.000],
    ["M9", 15.000, 167.000],
    ["M9", 15.000, 170.000],
    ["M9", 15.000, 173.000],
    ["M9", 15.000, 176.000],
    ["M9", 15.000, 204.000],
    ["M9", 15.000, 207.000],
    ["M9", 15.000, 210.000],
    ["M9", 15.000, 213.000],
    ["M9", 15.000, 216.000],
    ["M9", 15.000, 244.000],
    ["M9", 15.000, 247.000],
    ["M9", 15.000, 250.000],
    ["M9", 15.000, 253.000],
    ["M9", 15.000, 256.000],
    ["M9", 15.000, 284.000],
    ["M9", 15.000, 287.000],
    ["M9", 15.000, 290.000],
    ["M9", 15.000, 293.000],
    ["M9", 15.000, 296.000],
    ["M9", 15.000, 324.000],
    ["M9", 15.000, 327.000],
    ["M9", 15.000, 330.000],
    ["M9", 15.000, 333.000],
    ["M9", 55.000, 16.000],
    ["M9", 55.000, 44.000],
    ["M9", 55.000, 47.000],
    ["M9", 55.000, 50.000],
    ["M9", 55.000, 53.000],
    ["M9", 55.000, 56.000],
    ["M9", 55.000, 84.000],
    ["M9", 55.000, 87.000],
    ["M9", 55.000, 90.000],
    ["M9", 55.000, 93.000],
    ["M9", 55.000, 96.000],
    ["M9", 55.000, 124.000],
    ["M9", 55.000, 127.000],
    ["M9", 55.000, 130.000],
    ["M9", 55.000, 133.000],
    ["M9", 55.000, 136.000],
    ["M9", 55.000, 164.000],
    ["M9", 55.000, 167.000],
    ["M9", 55.000, 170.000],
    ["M9", 55.000, 173.000],
    ["M9", 55.000, 176.000],
    ["M9", 55.000, 204.000],
    ["M9", 55.000, 207.000],
    ["M9", 55.000, 210.000],
    ["M9", 55.000, 213.000],
    ["M9", 55.000, 216.000],
    ["M9", 55.000, 244.000],
    ["M9", 55.000, 247.000],
    ["M9", 55.000, 250.000],
    ["M9", 55.000, 253.000],
    ["M9", 55.000, 256.000],
    ["M9", 55.000, 284.000],
    ["M9", 55.000, 287.000],
    ["M9", 55.000, 290.000],
    ["M9", 55.000, 293.000],
    ["M9", 55.000, 296.000],
    ["M9", 55.000, 324.000],
    ["M9", 55.000, 327.000],
    ["M9", 55.000, 330.000],
    ["M9", 55.000, 333.000],
    ["M9", 95.000, 16.000],
    ["M9", 95.000, 44.000],
    ["M9", 95.000, 47.000],
    ["M9", 95.000, 50.000],
    ["M9", 95.000, 53.000],
    ["M9", 95.000, 56.000],
    ["M9", 95.000, 84.000],
    ["M9", 95.000, 87.000],
    ["M9", 95.000, 90.000],
    ["M9", 95.000, 93.000],
    ["M9", 95.000, 96.000],
    ["M9", 95.000, 124.000],
    ["M9", 95.000, 127.000],
    ["M9", 95.000, 130.000],
    ["M9", 95.000, 133.000],
    ["M9", 95.000, 136.000],
    ["M9", 95.000, 164.000],
    ["M9", 95.000, 167.000],
    ["M9", 95.000, 170.000],
    ["M9", 95.000, 173.000],
    ["M9", 95.000, 176.000],
    ["M9", 95.000, 204.000],
    ["M9", 95.000, 207.000],
    ["M9", 95.000, 210.000],
    ["M9", 95.000, 213.000],
    ["M9", 95.000, 216.000],
    ["M9", 95.000, 244.000],
    ["M9", 95.000, 247.000],
    ["M9", 95.000, 250.000],
    ["M9", 95.000, 253.000],
    ["M9", 95.000, 256.000],
    ["M9", 95.000, 284.000],
    ["M9", 95.000, 287.000],
    ["M9", 95.000, 290.000],
    ["M9", 95.000, 293.000],
    ["M9", 95.000, 296.000],
    ["M9", 95.000, 324.000],
    ["M9", 95.000, 327.000],
    ["M9", 95.000, 330.000],
    ["M9", 95.000, 333.000],
    ["M9", 135.000, 16.000],
    ["M9", 135.000, 44.000],
    ["M9", 135.000, 47.000],
    ["M9", 135.000, 50.000],
    ["M9", 135.000, 53.000],
    ["M9", 135.000, 56.000],
    ["M9", 135.000, 84.000],
    ["M9", 135.000, 87.000],
    ["M9", 135.000, 90.000],
    ["M9", 135.000, 93.000],
    ["M9", 135.000, 96.000],
    ["M9", 135.000, 124.000],
    ["M9", 135.000, 127.000],
    ["M9", 135.000, 130.000],
    ["M9", 135.000, 133.000],
    ["M9", 135.000, 136.000],
    ["M9", 135.000, 164.000],
    ["M9", 135.000, 167.000],
    ["M9", 135.000, 170.000],
    ["M9", 135.000, 173.000],
    ["M9", 135.000, 176.000],
    ["M9", 135.000, 204.000],
    ["M9", 135.000, 207.000],
    ["M9", 135.000, 210.000],
    ["M9", 135.000, 213.000],
    ["M9", 135.000, 216.000],
    ["M9", 135.000, 244.000],
    ["M9", 135.000, 247.000],
    ["M9", 135.000, 250.000],
    ["M9", 135.000, 253.000],
    ["M9", 135.000, 256.000],
    ["M9", 135.000, 284.000],
    ["M9", 135.000, 287.000],
    ["M9", 135.000, 290.000],
    ["M9", 135.000, 293.000],
    ["M9", 135.000, 296.000],
    ["M9", 135.000, 324.000],
    ["M9", 135.000, 327.000],
    ["M9", 135.000, 330.000],
    ["M9", 135.000, 333.000],
    ["M9", 175.000, 16.000],
    ["M9", 175.000, 44.000],
    ["M9", 175.000, 47.000],
    ["M9", 175.000, 50.000],
    ["M9", 175.000, 53.000],
    ["M9", 175.000, 56.000],
    ["M9", 175.000, 84.000],
    ["M9", 175.000, 87.000],
    ["M9", 175.000, 90.000],
    ["M9", 175.000, 93.000],
    ["M9", 175.000, 96.000],
    ["M9", 175.000, 124.000],
    ["M9", 175.000, 127.000],
    ["M9", 175.000, 130.000],
    ["M9", 175.000, 133.000],
    ["M9", 175.000, 136.000],
    ["M9", 175.000, 164.000],
    ["M9", 175.000, 167.000],
    ["M9", 175.000, 170.000],
    ["M9", 175.000, 173.000],
    ["M9", 175.000, 176.000],
    ["M9", 175.000, 204.000],
    ["M9", 175.000, 207.000],
    ["M9", 175.000, 210.000],
    ["M9", 175.000, 213.000],
    ["M9", 175.000, 216.000],
    ["M9", 175.000, 244.000],
    ["M9", 175.000, 247.000],
    ["M9", 175.000, 250.000],
    ["M9", 175.000, 253.000],
    ["M9", 175.000, 256.000],
    ["M9", 175.000, 284.000],
    ["M9", 175.000, 287.000],
    ["M9", 175.000, 290.000],
    ["M9", 175.000, 293.000],
    ["M9", 175.000, 296.000],
    ["M9", 175.000, 324.000],
    ["M9", 175.000, 327.000],
    ["M9", 175.000, 330.000],
    ["M9", 175.000, 333.000],
    ["M9", 215.000, 16.000],
    ["M9", 215.000, 44.000],
    ["M9", 215.000, 47.000],
    ["M9", 215.000, 50.000],
    ["M9", 215.000, 53.000],
    ["M9", 215.000, 56.000],
    ["M9", 215.000, 84.000],
    ["M9", 215.000, 87.000],
    ["M9", 215.000, 90.000],
    ["M9", 215.000, 93.000],
    ["M9", 215.000, 96.000],
    ["M9", 215.000, 124.000],
    ["M9", 215.000, 127.000],
    ["M9", 215.000, 130.000],
    ["M9", 215.000, 133.000],
    ["M9", 215.000, 136.000],
    ["M9", 215.000, 164.000],
    ["M9", 215.000, 167.000],
    ["M9", 215.000, 170.000],
    ["M9", 215.000, 173.000],
    ["M9", 215.000, 176.000],
    ["M9", 215.000, 204.000],
    ["M9", 215.000, 207.000],
    ["M9", 215.000, 210.000],
    ["M9", 215.000, 213.000],
    ["M9", 215.000, 216.000],
    ["M9", 215.000, 244.000],
    ["M9", 215.000, 247.000],
    ["M9", 215.000, 250.000],
    ["M9", 215.000, 253.000],
    ["M9", 215.000, 256.000],
    ["M9", 215.000, 284.000],
    ["M9", 215.000, 287.000],
    ["M9", 215.000, 290.000],
    ["M9", 215.000, 293.000],
    ["M9", 215.000, 296.000],
    ["M9", 215.000, 324.000],
    ["M9", 215.000, 327.000],
    ["M9", 215.000, 330.000],
    ["M9", 215.000, 333.000],
    ["M9", 255.000, 16.000],
    ["M9", 255.000, 44.000],
    ["M9", 255.000, 47.000],
    ["M9", 255.000, 50.000],
    ["M9", 255.000, 53.000],
    ["M9", 255.000, 56.000],
    ["M9", 255.000, 84.000],
    ["M9", 255.000, 87.000],
    ["M9", 255.000, 90.000],
    ["M9", 255.000, 93.000],
    ["M9", 255.000, 96.000],
    ["M9", 255.000, 124.000],
    ["M9", 255.000, 127.000],
    ["M9", 255.000, 130.000],
    ["M9", 255.000, 133.000],
    ["M9", 255.000, 136.000],
    ["M9", 255.000, 164.000],
    ["M9", 255.000, 167.000],
    ["M9", 255.000, 170.000],
    ["M9", 255.000, 173.000],
    ["M9", 255.000, 176.000],
    ["M9", 255.000, 204.000],
    ["M9", 255.000, 207.000],
    ["M9", 255.000, 210.000],
    ["M9", 255.000, 213.000],
    ["M9", 255.000, 216.000],
    ["M9", 255.000, 244.000],
    ["M9", 255.000, 247.000],
    ["M9", 255.000, 250.000],
    ["M9", 255.000, 253.000],
    ["M9", 255.000, 256.000],
    ["M9", 255.000, 284.000],
    ["M9", 255.000, 287.000],
    ["M9", 255.000, 290.000],
    ["M9", 255.000, 293.000],
    ["M9", 255.000, 296.000],
    ["M9", 255.000, 324.000],
    ["M9", 255.000, 327.000],
    ["M9", 255.000, 330.000],
    ["M9", 255.000, 333.000],
    ["M9", 295.000, 16.000],
    ["M9", 295.000, 44.000],
    ["M9", 295.000, 47.000],
    ["M9", 295.000, 50.000],
    ["M9", 295.000, 53.000],
    ["M9", 295.000, 56.000],
    ["M9", 295.000, 84.000],
    ["M9", 295.000, 87.000],
    ["M9", 295.000, 90.000],
    ["M9", 295.000, 93.000],
    ["M9", 295.000, 96.000],
    ["M9", 295.000, 124.000],
    ["M9", 295.000, 127.000],
    ["M9", 295.000, 130.000],
    ["M9", 295.000, 133.000],
    ["M9", 295.000, 136.000],
    ["M9", 295.000, 164.000],
    ["M9", 295.000, 167.000],
    ["M9", 295.000, 170.000],
    ["M9", 295.000, 173.000],
    ["M9", 295.000, 176.000],
    ["M9", 295.000, 204.000],
    ["M9", 295.000, 207.000],
    ["M9", 295.000, 210.000],
    ["M9", 295.000, 213.000],
    ["M9", 295.000, 216.000],
    ["M9", 295.000, 244.000],
    ["M9", 295.000, 247.000],
    ["M9", 295.000, 250.000],
    ["M9", 295.000, 253.000],
    ["M9", 295.000, 256.000],
    ["M9", 295.000, 284.000],
    ["M9", 295.000, 287.000],
    ["M9", 295.000, 290.000],
    ["M9", 295.000, 293.000],
    ["M9", 295.000, 296.000],
    ["M9", 295.000, 324.000],
    ["M9", 295.000, 327.000],
    ["M9", 295.000, 330.000],
    ["M9", 295.000, 333.000],
    ["M9", 335.000, 16.000],
    ["M9", 335.000, 44.000],
    ["M9", 335.000, 47.000],
    ["M9", 335.000, 50.000],
    ["M9", 335.000, 53.000],
    ["M9", 335.000, 56.000],
    ["M9", 335.000, 84.000],
    ["M9", 335.000, 87.000],
    ["M9", 335.000, 90.000],
    ["M9", 335.000, 93.000],
    ["M9", 335.000, 96.000],
    ["M9", 335.000, 124.000],
    ["M9", 335.000, 127.000],
    ["M9", 335.000, 130.000],
    ["M9", 335.000, 133.000],
    ["M9", 335.000, 136.000],
    ["M9", 335.000, 164.000],
    ["M9", 335.000, 167.000],
    ["M9", 335.000, 170.000],
    ["M9", 335.000, 173.000],
    ["M9", 335.000, 176.000],
    ["M9", 335.000, 204.000],
    ["M9", 335.000, 207.000],
    ["M9", 335.000, 210.000],
    ["M9", 335.000, 213.000],
    ["M9", 335.000, 216.000],
    ["M9", 335.000, 244.000],
    ["M9", 335.000, 247.000],
    ["M9", 335.000, 250.000],
    ["M9", 335.000, 253.000],
    ["M9", 335.000, 256.000],
    ["M9", 335.000, 284.000],
    ["M9", 335.000, 287.000],
    ["M9", 335.000, 290.000],
    ["M9", 335.000, 293.000],
    ["M9", 335.000, 296.000],
    ["M9", 335.000, 324.000],
    ["M9", 335.000, 327.000],
    ["M9", 335.000, 330.000],
    ["M9", 335.000, 333.000],
    ["M9", 375.000, 16.000],
    ["M9", 375.000, 44.000],
    ["M9", 375.000, 47.000],
    ["M9", 375.000, 50.000],
    ["M9", 375.000, 53.000],
    ["M9", 375.000, 56.000],
    ["M9", 375.000, 84.000],
    ["M9", 375.000, 87.000],
    ["M9", 375.000, 90.000],
    ["M9", 375.000, 93.000],
    ["M9", 375.000, 96.000],
    ["M9", 375.000, 124.000],
    ["M9", 375.000, 127.000],
    ["M9", 375.000, 130.000],
    ["M9", 375.000, 133.000],
    ["M9", 375.000, 136.000],
    ["M9", 375.000, 164.000],
    ["M9", 375.000, 167.000],
    ["M9", 375.000, 170.000],
    ["M9", 375.000, 173.000],
    ["M9", 375.000, 176.000],
    ["M9", 375.000, 204.000],
    ["M9", 375.000, 207.000],
    ["M9", 375.000, 210.000],
    ["M9", 375.000, 213.000],
    ["M9", 375.000, 216.000],
    ["M9", 375.000, 244.000],
    ["M9", 375.000, 247.000],
    ["M9", 375.000, 250.000],
    ["M9", 375.000, 253.000],
    ["M9", 375.000, 256.000],
    ["M9", 375.000, 284.000],
    ["M9", 375.000, 287.000],
    ["M9", 375.000, 290.000],
    ["M9", 375.000, 293.000],
    ["M9", 375.000, 296.000],
    ["M9", 375.000, 324.000],
    ["M9", 375.000, 327.000],
    ["M9", 375.000, 330.000],
    ["M9", 375.000, 333.000],
    ["M9", 415.000, 16.000],
    ["M9", 415.000, 44.000],
    ["M9", 415.000, 47.000],
    ["M9", 415.000, 50.000],
    ["M9", 415.000, 53.000],
    ["M9", 415.000, 56.000],
    ["M9", 415.000, 84.000],
    ["M9", 415.000, 87.000],
    ["M9", 415.000, 90.000],
    ["M9", 415.000, 93.000],
    ["M9", 415.000, 96.000],
    ["M9", 415.000, 124.000],
    ["M9", 415.000, 127.000],
    ["M9", 415.000, 130.000],
    ["M9", 415.000, 133.000],
    ["M9", 415.000, 136.000],
    ["M9", 415.000, 164.000],
    ["M9", 415.000, 167.000],
    ["M9", 415.000, 170.000],
    ["M9", 415.000, 173.000],
    ["M9", 415.000, 176.000],
    ["M9", 415.000, 204.000],
    ["M9", 415.000, 207.000],
    ["M9", 415.000, 210.000],
    ["M9", 415.000, 213.000],
    ["M9", 415.000, 216.000],
    ["M9", 415.000, 244.000],
    ["M9", 415.000, 247.000],
    ["M9", 415.000, 250.000],
    ["M9", 415.000, 253.000],
    ["M9", 415.000, 256.000],
    ["M9", 415.000, 284.000],
    ["M9", 415.000, 287.000],
    ["M9", 415.000, 290.000],
    ["M9", 415.000, 293.000],
    ["M9", 415.000, 296.000],
    ["M9", 415.000, 324.000],
    ["M9", 415.000, 327.000],
    ["M9", 415.000, 330.000],
    ["M9", 415.000, 333.000],
    ["M9", 455.000, 16.000],
    ["M9", 455.000, 44.000],
    ["M9", 455.000, 47.000],
    ["M9", 455.000, 50.000],
    ["M9", 455.000, 53.000],
    ["M9", 455.000, 56.000],
    ["M9", 455.000, 84.000],
    ["M9", 455.000, 87.000],
    ["M9", 455.000, 90.000],
    ["M9", 455.000, 93.000],
    ["M9", 455.000, 96.000],
    ["M9", 455.000, 124.000],
    ["M9", 455.000, 127.000],
    ["M9", 455.000, 130.000],
    ["M9", 455.000, 133.000],
    ["M9", 455.000, 136.000],
    ["M9", 455.000, 164.000],
    ["M9", 455.000, 167.000],
    ["M9", 455.000, 170.000],
    ["M9", 455.000, 173.000],
    ["M9", 455.000, 176.000],
    ["M9", 455.000, 204.000],
    ["M9", 455.000, 207.000],
    ["M9", 455.000, 210.000],
    ["M9", 455.000, 213.000],
    ["M9", 455.000, 216.000],
    ["M9", 455.000, 244.000],
    ["M9", 455.000, 247.000],
    ["M9", 455.000, 250.000],
    ["M9", 455.000, 253.000],
    ["M9", 455.000, 256.000],
    ["M9", 455.000, 284.000],
    ["M9", 455.000, 287.000],
    ["M9", 455.000, 290.000],
    ["M9", 455.000, 293.000],
    ["M9", 455.000, 296.000],
    ["M9", 455.000, 324.000],
    ["M9", 455.000, 327.000],
    ["M9", 455.000, 330.000],
    ["M9", 455.000, 333.000],
    ["M9", 495.000, 16.000],
    ["M9", 495.000, 44.000],
    ["M9", 495.000, 47.000],
    ["M9", 495.000, 50.000],
    ["M9", 495.000, 53.000],
    ["M9", 495.000, 56.000],
    ["M9", 495.000, 84.000],
    ["M9", 495.000, 87.000],
    ["M9", 495.000, 90.000],
    ["M9", 495.000, 93.000],
    ["M9", 495.000, 96.000],
    ["M9", 495.000, 124.000],
    ["M9", 495.000, 127.000],
    ["M9", 495.000, 130.000],
    ["M9", 495.000, 133.000],
    ["M9", 495.000, 136.000],
    ["M9", 495.000, 164.000],
    ["M9", 495.000, 167.000],
    ["M9", 495.000, 170.000],
    ["M9", 495.000, 173.000],
    ["M9", 495.000, 176.000],
    ["M9", 495.000, 204.000],
    ["M9", 495.000, 207.000],
    ["M9", 495.000, 210.000],
    ["M9", 495.000, 213.000],
    ["M9", 495.000, 216.000],
    ["M9", 495.000, 244.000],
    ["M9", 495.000, 247.000],
    ["M9", 495.000, 250.000],
    ["M9", 495.000, 253.000],
    ["M9", 495.000, 256.000],
    ["M9", 495.000, 284.000],
    ["M9", 495.000, 287.000],
    ["M9", 495.000, 290.000],
    ["M9", 495.000, 293.000],
    ["M9", 495.000, 296.000],
    ["M9", 495.000, 324.000],
    ["M9", 495.000, 327.000],
    ["M9", 495.000, 330.000],
    ["M9", 495.000, 333.000],
    ["M9", 535.000, 16.000],
    ["M9", 535.000, 44.000],
    ["M9", 535.000, 47.000],
    ["M9", 535.000, 50.000],
    ["M9", 535.000, 53.000],
    ["M9", 535.000, 56.000],
    ["M9", 535.000, 84.000],
    ["M9", 535.000, 87.000],
    ["M9", 535.000, 90.000],
    ["M9", 535.000, 93.000],
    ["M9", 535.000, 96.000],
    ["M9", 535.000, 124.000],
    ["M9", 535.000, 127.000],
    ["M9", 535.000, 130.000],
    ["M9", 535.000, 133.000],
    ["M9", 535.000, 136.000],
    ["M9", 535.000, 164.000],
    ["M9", 535.000, 167.000],
    ["M9", 535.000, 170.000],
    ["M9", 535.000, 173.000],
    ["M9", 535.000, 176.000],
    ["M9", 535.000, 204.000],
    ["M9", 535.000, 207.000],
    ["M9", 535.000, 210.000],
    ["M9", 535.000, 213.000],
    ["M9", 535.000, 216.000],
    ["M9", 535.000, 244.000],
    ["M9", 535.000, 247.000],
    ["M9", 535.000, 250.000],
    ["M9", 535.000, 253.000],
    ["M9", 535.000, 256.000],
    ["M9", 535.000, 284.000],
    ["M9", 535.000, 287.000],
    ["M9", 535.000, 290.000],
    ["M9", 535.000, 293.000],
    ["M9", 535.000, 296.000],
    ["M9", 535.000, 324.000],
    ["M9", 535.000, 327.000],
    ["M9", 535.000, 330.000],
    ["M9", 535.000, 333.000],
    ["M9", 575.000, 16.000],
    ["M9", 575.000, 44.000],
    ["M9", 575.000, 47.000],
    ["M9", 575.000, 50.000],
    ["M9", 575.000, 53.000],
    ["M9", 575.000, 56.000],
    ["M9", 575.000, 84.000],
    ["M9", 575.000, 87.000],
    ["M9", 575.000, 90.000],
    ["M9", 575.000, 93.000],
    ["M9", 575.000, 96.000],
    ["M9", 575.000, 124.000],
    ["M9", 575.000, 127.000],
    ["M9", 575.000, 130.000],
    ["M9", 575.000, 133.000],
    ["M9", 575.000, 136.000],
    ["M9", 575.000, 164.000],
    ["M9", 575.000, 167.000],
    ["M9", 575.000, 170.000],
    ["M9", 575.000, 173.000],
    ["M9", 575.000, 176.000],
    ["M9", 575.000, 204.000],
    ["M9", 575.000, 207.000],
    ["M9", 575.000, 210.000],
    ["M9", 575.000, 213.000],
    ["M9", 575.000, 216.000],
    ["M9", 575.000, 244.000],
    ["M9", 575.000, 247.000],
    ["M9", 575.000, 250.000],
    ["M9", 575.000, 253.000],
    ["M9", 575.000, 256.000],
    ["M9", 575.000, 284.000],
    ["M9", 575.000, 287.000],
    ["M9", 575.000, 290.000],
    ["M9", 575.000, 293.000],
    ["M9", 575.000, 296.000],
    ["M9", 575.000, 324.000],
    ["M9", 575.000, 327.000],
    ["M9", 575.000, 330.000],
    ["M9", 575.000, 333.000],
    ["M9", 615.000, 16.000],
    ["M9", 615.000, 44.000],
    ["M9", 615.000, 47.000],
    ["M9", 615.000, 50.000],
    ["M9", 615.000, 53.000],
    ["M9", 615.000, 56.000],
    ["M9", 615.000, 84.000],
    ["M9", 615.000, 87.000],
    ["M9", 615.000, 90.000],
    ["M9", 615.000, 93.000],
    ["M9", 615.000, 96.000],
    ["M9", 615.000, 124.000],
    ["M9", 615.000, 127.000],
    ["M9", 615.000, 130.000],
    ["M9", 615.000, 133.000],
    ["M9", 615.000, 136.000],
    ["M9", 615.000, 164.000],
    ["M9", 615.000, 167.000],
    ["M9", 615.000, 170.000],
    ["M9", 615.000, 173.000],
    ["M9", 615.000, 176.000],
    ["M9", 615.000, 204.000],
    ["M9", 615.000, 207.000],
    ["M9", 615.000, 210.000],
    ["M9", 615.000, 213.000],
    ["M9", 615.000, 216.000],
    ["M9", 615.000, 244.000],
    ["M9", 615.000, 247.000],
    ["M9", 615.000, 250.000],
    ["M9", 615.000, 253.000],
    ["M9", 615.000, 256.000],
    ["M9", 615.000, 284.000],
    ["M9", 615.000, 287.000],
    ["M9", 615.000, 290.000],
    ["M9", 615.000, 293.000],
    ["M9", 615.000, 296.000],
    ["M9", 615.000, 324.000],
    ["M9", 615.000, 327.000],
    ["M9", 615.000, 330.000],
    ["M9", 615.000, 333.000],
    ["M9", 655.000, 16.000],
    ["M9", 655.000, 44.000],
    ["M9", 655.000, 47.000],
    ["M9", 655.000, 50.000],
    ["M9", 655.000, 53.000],
    ["M9", 655.000, 56.000],
    ["M9", 655.000, 84.000],
    ["M9", 655.000, 87.000],
    ["M9", 655.000, 90.000],
    ["M9", 655.000, 93.000],
    ["M9", 655.000, 96.000],
    ["M9", 655.000, 124.000],
    ["M9", 655.000, 127.000],
    ["M9", 655.000, 130.000],
    ["M9", 655.000, 133.000],
    ["M9", 655.000, 136.000],
    ["M9", 655.000, 164.000],
    ["M9", 655.000, 167.000],
    ["M9", 655.000, 170.000],
    ["M9", 655.000, 173.000],
    ["M9", 655.000, 176.000],
    ["M9", 655.000, 204.000],
    ["M9", 655.000, 207.000],
    ["M9", 655.000, 210.000],
    ["M9", 655.000, 213.000],
    ["M9", 655.000, 216.000],
    ["M9", 655.000, 244.000],
    ["M9", 655.000, 247.000],
    ["M9", 655.000, 250.000],
    ["M9", 655.000, 253.000],
    ["M9", 655.000, 256.000],
    ["M9", 655.000, 284.000],
    ["M9", 655.000, 287.000],
    ["M9", 655.000, 290.000],
    ["M9", 655.000, 293.000],
    ["M9", 655.000, 296.000],
    ["M9", 655.000, 324.000],
    ["M9", 655.000, 327.000],
    ["M9", 655.000, 330.000],
    ["M9", 655.000, 333.000]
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
