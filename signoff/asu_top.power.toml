# Generated file: written by flow/scripts/bumps.tcl in the top's power grid stage and copied here by
# 'make top-power-sources'. Do not edit; 'make power-sources-check' fails when this copy and the grid differ.
[power]
sources.VDD = [
    ["M9", 32.196, 19.000],
    ["M9", 32.196, 23.000],
    ["M9", 32.196, 27.000],
    ["M9", 32.196, 31.000],
    ["M9", 25.932, 19.000],
    ["M9", 25.932, 23.000],
    ["M9", 25.932, 27.000],
    ["M9", 25.932, 31.000],
    ["M9", 19.668, 19.000],
    ["M9", 19.668, 23.000],
    ["M9", 19.668, 27.000],
    ["M9", 19.668, 31.000],
    ["M9", 32.196, 69.000],
    ["M9", 32.196, 73.000],
    ["M9", 32.196, 77.000],
    ["M9", 32.196, 81.000],
    ["M9", 25.932, 69.000],
    ["M9", 25.932, 73.000],
    ["M9", 25.932, 77.000],
    ["M9", 25.932, 81.000],
    ["M9", 19.668, 69.000],
    ["M9", 19.668, 73.000],
    ["M9", 19.668, 77.000],
    ["M9", 19.668, 81.000],
    ["M9", 32.196, 119.000],
    ["M9", 32.196, 123.000],
    ["M9", 32.196, 127.000],
    ["M9", 32.196, 131.000],
    ["M9", 25.932, 119.000],
    ["M9", 25.932, 123.000],
    ["M9", 25.932, 127.000],
    ["M9", 25.932, 131.000],
    ["M9", 19.668, 119.000],
    ["M9", 19.668, 123.000],
    ["M9", 19.668, 127.000],
    ["M9", 19.668, 131.000],
    ["M9", 32.196, 169.000],
    ["M9", 32.196, 173.000],
    ["M9", 32.196, 177.000],
    ["M9", 32.196, 181.000],
    ["M9", 25.932, 169.000],
    ["M9", 25.932, 173.000],
    ["M9", 25.932, 177.000],
    ["M9", 25.932, 181.000],
    ["M9", 19.668, 169.000],
    ["M9", 19.668, 173.000],
    ["M9", 19.668, 177.000],
    ["M9", 19.668, 181.000],
    ["M9", 82.308, 19.000],
    ["M9", 82.308, 23.000],
    ["M9", 82.308, 27.000],
    ["M9", 82.308, 31.000],
    ["M9", 76.044, 19.000],
    ["M9", 76.044, 23.000],
    ["M9", 76.044, 27.000],
    ["M9", 76.044, 31.000],
    ["M9", 69.780, 19.000],
    ["M9", 69.780, 23.000],
    ["M9", 69.780, 27.000],
    ["M9", 69.780, 31.000],
    ["M9", 82.308, 69.000],
    ["M9", 82.308, 73.000],
    ["M9", 82.308, 77.000],
    ["M9", 82.308, 81.000],
    ["M9", 76.044, 69.000],
    ["M9", 76.044, 73.000],
    ["M9", 76.044, 77.000],
    ["M9", 76.044, 81.000],
    ["M9", 69.780, 69.000],
    ["M9", 69.780, 73.000],
    ["M9", 69.780, 77.000],
    ["M9", 69.780, 81.000],
    ["M9", 82.308, 119.000],
    ["M9", 82.308, 123.000],
    ["M9", 82.308, 127.000],
    ["M9", 82.308, 131.000],
    ["M9", 76.044, 119.000],
    ["M9", 76.044, 123.000],
    ["M9", 76.044, 127.000],
    ["M9", 76.044, 131.000],
    ["M9", 69.780, 119.000],
    ["M9", 69.780, 123.000],
    ["M9", 69.780, 127.000],
    ["M9", 69.780, 131.000],
    ["M9", 82.308, 169.000],
    ["M9", 82.308, 173.000],
    ["M9", 82.308, 177.000],
    ["M9", 82.308, 181.000],
    ["M9", 76.044, 169.000],
    ["M9", 76.044, 173.000],
    ["M9", 76.044, 177.000],
    ["M9", 76.044, 181.000],
    ["M9", 69.780, 169.000],
    ["M9", 69.780, 173.000],
    ["M9", 69.780, 177.000],
    ["M9", 69.780, 181.000],
    ["M9", 132.420, 19.000],
    ["M9", 132.420, 23.000],
    ["M9", 132.420, 27.000],
    ["M9", 132.420, 31.000],
    ["M9", 126.156, 19.000],
    ["M9", 126.156, 23.000],
    ["M9", 126.156, 27.000],
    ["M9", 126.156, 31.000],
    ["M9", 119.892, 19.000],
    ["M9", 119.892, 23.000],
    ["M9", 119.892, 27.000],
    ["M9", 119.892, 31.000],
    ["M9", 132.420, 69.000],
    ["M9", 132.420, 73.000],
    ["M9", 132.420, 77.000],
    ["M9", 132.420, 81.000],
    ["M9", 126.156, 69.000],
    ["M9", 126.156, 73.000],
    ["M9", 126.156, 77.000],
    ["M9", 126.156, 81.000],
    ["M9", 119.892, 69.000],
    ["M9", 119.892, 73.000],
    ["M9", 119.892, 77.000],
    ["M9", 119.892, 81.000],
    ["M9", 132.420, 119.000],
    ["M9", 132.420, 123.000],
    ["M9", 132.420, 127.000],
    ["M9", 132.420, 131.000],
    ["M9", 126.156, 119.000],
    ["M9", 126.156, 123.000],
    ["M9", 126.156, 127.000],
    ["M9", 126.156, 131.000],
    ["M9", 119.892, 119.000],
    ["M9", 119.892, 123.000],
    ["M9", 119.892, 127.000],
    ["M9", 119.892, 131.000],
    ["M9", 132.420, 169.000],
    ["M9", 132.420, 173.000],
    ["M9", 132.420, 177.000],
    ["M9", 132.420, 181.000],
    ["M9", 126.156, 169.000],
    ["M9", 126.156, 173.000],
    ["M9", 126.156, 177.000],
    ["M9", 126.156, 181.000],
    ["M9", 119.892, 169.000],
    ["M9", 119.892, 173.000],
    ["M9", 119.892, 177.000],
    ["M9", 119.892, 181.000],
    ["M9", 182.532, 19.000],
    ["M9", 182.532, 23.000],
    ["M9", 182.532, 27.000],
    ["M9", 182.532, 31.000],
    ["M9", 176.268, 19.000],
    ["M9", 176.268, 23.000],
    ["M9", 176.268, 27.000],
    ["M9", 176.268, 31.000],
    ["M9", 170.004, 19.000],
    ["M9", 170.004, 23.000],
    ["M9", 170.004, 27.000],
    ["M9", 170.004, 31.000],
    ["M9", 182.532, 69.000],
    ["M9", 182.532, 73.000],
    ["M9", 182.532, 77.000],
    ["M9", 182.532, 81.000],
    ["M9", 176.268, 69.000],
    ["M9", 176.268, 73.000],
    ["M9", 176.268, 77.000],
    ["M9", 176.268, 81.000],
    ["M9", 170.004, 69.000],
    ["M9", 170.004, 73.000],
    ["M9", 170.004, 77.000],
    ["M9", 170.004, 81.000],
    ["M9", 182.532, 119.000],
    ["M9", 182.532, 123.000],
    ["M9", 182.532, 127.000],
    ["M9", 182.532, 131.000],
    ["M9", 176.268, 119.000],
    ["M9", 176.268, 123.000],
    ["M9", 176.268, 127.000],
    ["M9", 176.268, 131.000],
    ["M9", 170.004, 119.000],
    ["M9", 170.004, 123.000],
    ["M9", 170.004, 127.000],
    ["M9", 170.004, 131.000],
    ["M9", 182.532, 169.000],
    ["M9", 182.532, 173.000],
    ["M9", 182.532, 177.000],
    ["M9", 182.532, 181.000],
    ["M9", 176.268, 169.000],
    ["M9", 176.268, 173.000],
    ["M9", 176.268, 177.000],
    ["M9", 176.268, 181.000],
    ["M9", 170.004, 169.000],
    ["M9", 170.004, 173.000],
    ["M9", 170.004, 177.000],
    ["M9", 170.004, 181.000],
    ["M9", 232.644, 19.000],
    ["M9", 232.644, 23.000],
    ["M9", 232.644, 27.000],
    ["M9", 232.644, 31.000],
    ["M9", 226.380, 19.000],
    ["M9", 226.380, 23.000],
    ["M9", 226.380, 27.000],
    ["M9", 226.380, 31.000],
    ["M9", 220.116, 19.000],
    ["M9", 220.116, 23.000],
    ["M9", 220.116, 27.000],
    ["M9", 220.116, 31.000],
    ["M9", 232.644, 69.000],
    ["M9", 232.644, 73.000],
    ["M9", 232.644, 77.000],
    ["M9", 232.644, 81.000],
    ["M9", 226.380, 69.000],
    ["M9", 226.380, 73.000],
    ["M9", 226.380, 77.000],
    ["M9", 226.380, 81.000],
    ["M9", 220.116, 69.000],
    ["M9", 220.116, 73.000],
    ["M9", 220.116, 77.000],
    ["M9", 220.116, 81.000],
    ["M9", 232.644, 119.000],
    ["M9", 232.644, 123.000],
    ["M9", 232.644, 127.000],
    ["M9", 232.644, 131.000],
    ["M9", 226.380, 119.000],
    ["M9", 226.380, 123.000],
    ["M9", 226.380, 127.000],
    ["M9", 226.380, 131.000],
    ["M9", 220.116, 119.000],
    ["M9", 220.116, 123.000],
    ["M9", 220.116, 127.000],
    ["M9", 220.116, 131.000],
    ["M9", 232.644, 169.000],
    ["M9", 232.644, 173.000],
    ["M9", 232.644, 177.000],
    ["M9", 232.644, 181.000],
    ["M9", 226.380, 169.000],
    ["M9", 226.380, 173.000],
    ["M9", 226.380, 177.000],
    ["M9", 226.380, 181.000],
    ["M9", 220.116, 169.000],
    ["M9", 220.116, 173.000],
    ["M9", 220.116, 177.000],
    ["M9", 220.116, 181.000],
    ["M9", 282.756, 19.000],
    ["M9", 282.756, 23.000],
    ["M9", 282.756, 27.000],
    ["M9", 282.756, 31.000],
    ["M9", 276.492, 19.000],
    ["M9", 276.492, 23.000],
    ["M9", 276.492, 27.000],
    ["M9", 276.492, 31.000],
    ["M9", 270.228, 19.000],
    ["M9", 270.228, 23.000],
    ["M9", 270.228, 27.000],
    ["M9", 270.228, 31.000],
    ["M9", 282.756, 69.000],
    ["M9", 282.756, 73.000],
    ["M9", 282.756, 77.000],
    ["M9", 282.756, 81.000],
    ["M9", 276.492, 69.000],
    ["M9", 276.492, 73.000],
    ["M9", 276.492, 77.000],
    ["M9", 276.492, 81.000],
    ["M9", 270.228, 69.000],
    ["M9", 270.228, 73.000],
    ["M9", 270.228, 77.000],
    ["M9", 270.228, 81.000],
    ["M9", 282.756, 119.000],
    ["M9", 282.756, 123.000],
    ["M9", 282.756, 127.000],
    ["M9", 282.756, 131.000],
    ["M9", 276.492, 119.000],
    ["M9", 276.492, 123.000],
    ["M9", 276.492, 127.000],
    ["M9", 276.492, 131.000],
    ["M9", 270.228, 119.000],
    ["M9", 270.228, 123.000],
    ["M9", 270.228, 127.000],
    ["M9", 270.228, 131.000],
    ["M9", 282.756, 169.000],
    ["M9", 282.756, 173.000],
    ["M9", 282.756, 177.000],
    ["M9", 282.756, 181.000],
    ["M9", 276.492, 169.000],
    ["M9", 276.492, 173.000],
    ["M9", 276.492, 177.000],
    ["M9", 276.492, 181.000],
    ["M9", 270.228, 169.000],
    ["M9", 270.228, 173.000],
    ["M9", 270.228, 177.000],
    ["M9", 270.228, 181.000],
    ["M9", 332.868, 19.000],
    ["M9", 332.868, 23.000],
    ["M9", 332.868, 27.000],
    ["M9", 332.868, 31.000],
    ["M9", 326.604, 19.000],
    ["M9", 326.604, 23.000],
    ["M9", 326.604, 27.000],
    ["M9", 326.604, 31.000],
    ["M9", 320.340, 19.000],
    ["M9", 320.340, 23.000],
    ["M9", 320.340, 27.000],
    ["M9", 320.340, 31.000],
    ["M9", 332.868, 69.000],
    ["M9", 332.868, 73.000],
    ["M9", 332.868, 77.000],
    ["M9", 332.868, 81.000],
    ["M9", 326.604, 69.000],
    ["M9", 326.604, 73.000],
    ["M9", 326.604, 77.000],
    ["M9", 326.604, 81.000],
    ["M9", 320.340, 69.000],
    ["M9", 320.340, 73.000],
    ["M9", 320.340, 77.000],
    ["M9", 320.340, 81.000],
    ["M9", 332.868, 119.000],
    ["M9", 332.868, 123.000],
    ["M9", 332.868, 127.000],
    ["M9", 332.868, 131.000],
    ["M9", 326.604, 119.000],
    ["M9", 326.604, 123.000],
    ["M9", 326.604, 127.000],
    ["M9", 326.604, 131.000],
    ["M9", 320.340, 119.000],
    ["M9", 320.340, 123.000],
    ["M9", 320.340, 127.000],
    ["M9", 320.340, 131.000],
    ["M9", 332.868, 169.000],
    ["M9", 332.868, 173.000],
    ["M9", 332.868, 177.000],
    ["M9", 332.868, 181.000],
    ["M9", 326.604, 169.000],
    ["M9", 326.604, 173.000],
    ["M9", 326.604, 177.000],
    ["M9", 326.604, 181.000],
    ["M9", 320.340, 169.000],
    ["M9", 320.340, 173.000],
    ["M9", 320.340, 177.000],
    ["M9", 320.340, 181.000],
    ["M9", 382.980, 19.000],
    ["M9", 382.980, 23.000],
    ["M9", 382.980, 27.000],
    ["M9", 382.980, 31.000],
    ["M9", 376.716, 19.000],
    ["M9", 376.716, 23.000],
    ["M9", 376.716, 27.000],
    ["M9", 376.716, 31.000],
    ["M9", 370.452, 19.000],
    ["M9", 370.452, 23.000],
    ["M9", 370.452, 27.000],
    ["M9", 370.452, 31.000],
    ["M9", 382.980, 69.000],
    ["M9", 382.980, 73.000],
    ["M9", 382.980, 77.000],
    ["M9", 382.980, 81.000],
    ["M9", 376.716, 69.000],
    ["M9", 376.716, 73.000],
    ["M9", 376.716, 77.000],
    ["M9", 376.716, 81.000],
    ["M9", 370.452, 69.000],
    ["M9", 370.452, 73.000],
    ["M9", 370.452, 77.000],
    ["M9", 370.452, 81.000],
    ["M9", 382.980, 119.000],
    ["M9", 382.980, 123.000],
    ["M9", 382.980, 127.000],
    ["M9", 382.980, 131.000],
    ["M9", 376.716, 119.000],
    ["M9", 376.716, 123.000],
    ["M9", 376.716, 127.000],
    ["M9", 376.716, 131.000],
    ["M9", 370.452, 119.000],
    ["M9", 370.452, 123.000],
    ["M9", 370.452, 127.000],
    ["M9", 370.452, 131.000],
    ["M9", 382.980, 169.000],
    ["M9", 382.980, 173.000],
    ["M9", 382.980, 177.000],
    ["M9", 382.980, 181.000],
    ["M9", 376.716, 169.000],
    ["M9", 376.716, 173.000],
    ["M9", 376.716, 177.000],
    ["M9", 376.716, 181.000],
    ["M9", 370.452, 169.000],
    ["M9", 370.452, 173.000],
    ["M9", 370.452, 177.000],
    ["M9", 370.452, 181.000],
    ["M9", 426.828, 19.000],
    ["M9", 426.828, 23.000],
    ["M9", 426.828, 27.000],
    ["M9", 426.828, 31.000],
    ["M9", 420.564, 19.000],
    ["M9", 420.564, 23.000],
    ["M9", 420.564, 27.000],
    ["M9", 420.564, 31.000],
    ["M9", 426.828, 69.000],
    ["M9", 426.828, 73.000],
    ["M9", 426.828, 77.000],
    ["M9", 426.828, 81.000],
    ["M9", 420.564, 69.000],
    ["M9", 420.564, 73.000],
    ["M9", 420.564, 77.000],
    ["M9", 420.564, 81.000],
    ["M9", 426.828, 119.000],
    ["M9", 426.828, 123.000],
    ["M9", 426.828, 127.000],
    ["M9", 426.828, 131.000],
    ["M9", 420.564, 119.000],
    ["M9", 420.564, 123.000],
    ["M9", 420.564, 127.000],
    ["M9", 420.564, 131.000],
    ["M9", 426.828, 169.000],
    ["M9", 426.828, 173.000],
    ["M9", 426.828, 177.000],
    ["M9", 426.828, 181.000],
    ["M9", 420.564, 169.000],
    ["M9", 420.564, 173.000],
    ["M9", 420.564, 177.000],
    ["M9", 420.564, 181.000],
    ["M9", 476.940, 19.000],
    ["M9", 476.940, 23.000],
    ["M9", 476.940, 27.000],
    ["M9", 476.940, 31.000],
    ["M9", 470.676, 19.000],
    ["M9", 470.676, 23.000],
    ["M9", 470.676, 27.000],
    ["M9", 470.676, 31.000],
    ["M9", 476.940, 69.000],
    ["M9", 476.940, 73.000],
    ["M9", 476.940, 77.000],
    ["M9", 476.940, 81.000],
    ["M9", 470.676, 69.000],
    ["M9", 470.676, 73.000],
    ["M9", 470.676, 77.000],
    ["M9", 470.676, 81.000],
    ["M9", 476.940, 119.000],
    ["M9", 476.940, 123.000],
    ["M9", 476.940, 127.000],
    ["M9", 476.940, 131.000],
    ["M9", 470.676, 119.000],
    ["M9", 470.676, 123.000],
    ["M9", 470.676, 127.000],
    ["M9", 470.676, 131.000],
    ["M9", 476.940, 169.000],
    ["M9", 476.940, 173.000],
    ["M9", 476.940, 177.000],
    ["M9", 476.940, 181.000],
    ["M9", 470.676, 169.000],
    ["M9", 470.676, 173.000],
    ["M9", 470.676, 177.000],
    ["M9", 470.676, 181.000],
    ["M9", 527.052, 19.000],
    ["M9", 527.052, 23.000],
    ["M9", 527.052, 27.000],
    ["M9", 527.052, 31.000],
    ["M9", 520.788, 19.000],
    ["M9", 520.788, 23.000],
    ["M9", 520.788, 27.000],
    ["M9", 520.788, 31.000],
    ["M9", 527.052, 69.000],
    ["M9", 527.052, 73.000],
    ["M9", 527.052, 77.000],
    ["M9", 527.052, 81.000],
    ["M9", 520.788, 69.000],
    ["M9", 520.788, 73.000],
    ["M9", 520.788, 77.000],
    ["M9", 520.788, 81.000],
    ["M9", 527.052, 119.000],
    ["M9", 527.052, 123.000],
    ["M9", 527.052, 127.000],
    ["M9", 527.052, 131.000],
    ["M9", 520.788, 119.000],
    ["M9", 520.788, 123.000],
    ["M9", 520.788, 127.000],
    ["M9", 520.788, 131.000],
    ["M9", 527.052, 169.000],
    ["M9", 527.052, 173.000],
    ["M9", 527.052, 177.000],
    ["M9", 527.052, 181.000],
    ["M9", 520.788, 169.000],
    ["M9", 520.788, 173.000],
    ["M9", 520.788, 177.000],
    ["M9", 520.788, 181.000],
    ["M9", 577.164, 19.000],
    ["M9", 577.164, 23.000],
    ["M9", 577.164, 27.000],
    ["M9", 577.164, 31.000],
    ["M9", 570.900, 19.000],
    ["M9", 570.900, 23.000],
    ["M9", 570.900, 27.000],
    ["M9", 570.900, 31.000],
    ["M9", 577.164, 69.000],
    ["M9", 577.164, 73.000],
    ["M9", 577.164, 77.000],
    ["M9", 577.164, 81.000],
    ["M9", 570.900, 69.000],
    ["M9", 570.900, 73.000],
    ["M9", 570.900, 77.000],
    ["M9", 570.900, 81.000],
    ["M9", 577.164, 119.000],
    ["M9", 577.164, 123.000],
    ["M9", 577.164, 127.000],
    ["M9", 577.164, 131.000],
    ["M9", 570.900, 119.000],
    ["M9", 570.900, 123.000],
    ["M9", 570.900, 127.000],
    ["M9", 570.900, 131.000],
    ["M9", 577.164, 169.000],
    ["M9", 577.164, 173.000],
    ["M9", 577.164, 177.000],
    ["M9", 577.164, 181.000],
    ["M9", 570.900, 169.000],
    ["M9", 570.900, 173.000],
    ["M9", 570.900, 177.000],
    ["M9", 570.900, 181.000],
    ["M9", 627.276, 19.000],
    ["M9", 627.276, 23.000],
    ["M9", 627.276, 27.000],
    ["M9", 627.276, 31.000],
    ["M9", 621.012, 19.000],
    ["M9", 621.012, 23.000],
    ["M9", 621.012, 27.000],
    ["M9", 621.012, 31.000],
    ["M9", 627.276, 69.000],
    ["M9", 627.276, 73.000],
    ["M9", 627.276, 77.000],
    ["M9", 627.276, 81.000],
    ["M9", 621.012, 69.000],
    ["M9", 621.012, 73.000],
    ["M9", 621.012, 77.000],
    ["M9", 621.012, 81.000],
    ["M9", 627.276, 119.000],
    ["M9", 627.276, 123.000],
    ["M9", 627.276, 127.000],
    ["M9", 627.276, 131.000],
    ["M9", 621.012, 119.000],
    ["M9", 621.012, 123.000],
    ["M9", 621.012, 127.000],
    ["M9", 621.012, 131.000],
    ["M9", 627.276, 169.000],
    ["M9", 627.276, 173.000],
    ["M9", 627.276, 177.000],
    ["M9", 627.276, 181.000],
    ["M9", 621.012, 169.000],
    ["M9", 621.012, 173.000],
    ["M9", 621.012, 177.000],
    ["M9", 621.012, 181.000],
    ["M9", 677.388, 19.000],
    ["M9", 677.388, 23.000],
    ["M9", 677.388, 27.000],
    ["M9", 677.388, 31.000],
    ["M9", 671.124, 19.000],
    ["M9", 671.124, 23.000],
    ["M9", 671.124, 27.000],
    ["M9", 671.124, 31.000],
    ["M9", 677.388, 69.000],
    ["M9", 677.388, 73.000],
    ["M9", 677.388, 77.000],
    ["M9", 677.388, 81.000],
    ["M9", 671.124, 69.000],
    ["M9", 671.124, 73.000],
    ["M9", 671.124, 77.000],
    ["M9", 671.124, 81.000],
    ["M9", 677.388, 119.000],
    ["M9", 677.388, 123.000],
    ["M9", 677.388, 127.000],
    ["M9", 677.388, 131.000],
    ["M9", 671.124, 119.000],
    ["M9", 671.124, 123.000],
    ["M9", 671.124, 127.000],
    ["M9", 671.124, 131.000],
    ["M9", 677.388, 169.000],
    ["M9", 677.388, 173.000],
    ["M9", 677.388, 177.000],
    ["M9", 677.388, 181.000],
    ["M9", 671.124, 169.000],
    ["M9", 671.124, 173.000],
    ["M9", 671.124, 177.000],
    ["M9", 671.124, 181.000],
    ["M9", 727.500, 19.000],
    ["M9", 727.500, 23.000],
    ["M9", 727.500, 27.000],
    ["M9", 727.500, 31.000],
    ["M9", 721.236, 19.000],
    ["M9", 721.236, 23.000],
    ["M9", 721.236, 27.000],
    ["M9", 721.236, 31.000],
    ["M9", 727.500, 69.000],
    ["M9", 727.500, 73.000],
    ["M9", 727.500, 77.000],
    ["M9", 727.500, 81.000],
    ["M9", 721.236, 69.000],
    ["M9", 721.236, 73.000],
    ["M9", 721.236, 77.000],
    ["M9", 721.236, 81.000],
    ["M9", 727.500, 119.000],
    ["M9", 727.500, 123.000],
    ["M9", 727.500, 127.000],
    ["M9", 727.500, 131.000],
    ["M9", 721.236, 119.000],
    ["M9", 721.236, 123.000],
    ["M9", 721.236, 127.000],
    ["M9", 721.236, 131.000],
    ["M9", 727.500, 169.000],
    ["M9", 727.500, 173.000],
    ["M9", 727.500, 177.000],
    ["M9", 727.500, 181.000],
    ["M9", 721.236, 169.000],
    ["M9", 721.236, 173.000],
    ["M9", 721.236, 177.000],
    ["M9", 721.236, 181.000],
    ["M9", 777.612, 19.000],
    ["M9", 777.612, 23.000],
    ["M9", 777.612, 27.000],
    ["M9", 777.612, 31.000],
    ["M9", 771.348, 19.000],
    ["M9", 771.348, 23.000],
    ["M9", 771.348, 27.000],
    ["M9", 771.348, 31.000],
    ["M9", 777.612, 69.000],
    ["M9", 777.612, 73.000],
    ["M9", 777.612, 77.000],
    ["M9", 777.612, 81.000],
    ["M9", 771.348, 69.000],
    ["M9", 771.348, 73.000],
    ["M9", 771.348, 77.000],
    ["M9", 771.348, 81.000],
    ["M9", 777.612, 119.000],
    ["M9", 777.612, 123.000],
    ["M9", 777.612, 127.000],
    ["M9", 777.612, 131.000],
    ["M9", 771.348, 119.000],
    ["M9", 771.348, 123.000],
    ["M9", 771.348, 127.000],
    ["M9", 771.348, 131.000],
    ["M9", 777.612, 169.000],
    ["M9", 777.612, 173.000],
    ["M9", 777.612, 177.000],
    ["M9", 777.612, 181.000],
    ["M9", 771.348, 169.000],
    ["M9", 771.348, 173.000],
    ["M9", 771.348, 177.000],
    ["M9", 771.348, 181.000],
    ["M9", 827.724, 19.000],
    ["M9", 827.724, 23.000],
    ["M9", 827.724, 27.000],
    ["M9", 827.724, 31.000],
    ["M9", 821.460, 19.000],
    ["M9", 821.460, 23.000],
    ["M9", 821.460, 27.000],
    ["M9", 821.460, 31.000],
    ["M9", 827.724, 69.000],
    ["M9", 827.724, 73.000],
    ["M9", 827.724, 77.000],
    ["M9", 827.724, 81.000],
    ["M9", 821.460, 69.000],
    ["M9", 821.460, 73.000],
    ["M9", 821.460, 77.000],
    ["M9", 821.460, 81.000],
    ["M9", 827.724, 119.000],
    ["M9", 827.724, 123.000],
    ["M9", 827.724, 127.000],
    ["M9", 827.724, 131.000],
    ["M9", 821.460, 119.000],
    ["M9", 821.460, 123.000],
    ["M9", 821.460, 127.000],
    ["M9", 821.460, 131.000],
    ["M9", 827.724, 169.000],
    ["M9", 827.724, 173.000],
    ["M9", 827.724, 177.000],
    ["M9", 827.724, 181.000],
    ["M9", 821.460, 169.000],
    ["M9", 821.460, 173.000],
    ["M9", 821.460, 177.000],
    ["M9", 821.460, 181.000],
    ["M9", 877.836, 19.000],
    ["M9", 877.836, 23.000],
    ["M9", 877.836, 27.000],
    ["M9", 877.836, 31.000],
    ["M9", 871.572, 19.000],
    ["M9", 871.572, 23.000],
    ["M9", 871.572, 27.000],
    ["M9", 871.572, 31.000],
    ["M9", 877.836, 69.000],
    ["M9", 877.836, 73.000],
    ["M9", 877.836, 77.000],
    ["M9", 877.836, 81.000],
    ["M9", 871.572, 69.000],
    ["M9", 871.572, 73.000],
    ["M9", 871.572, 77.000],
    ["M9", 871.572, 81.000],
    ["M9", 877.836, 119.000],
    ["M9", 877.836, 123.000],
    ["M9", 877.836, 127.000],
    ["M9", 877.836, 131.000],
    ["M9", 871.572, 119.000],
    ["M9", 871.572, 123.000],
    ["M9", 871.572, 127.000],
    ["M9", 871.572, 131.000],
    ["M9", 877.836, 169.000],
    ["M9", 877.836, 173.000],
    ["M9", 877.836, 177.000],
    ["M9", 877.836, 181.000],
    ["M9", 871.572, 169.000],
    ["M9", 871.572, 173.000],
    ["M9", 871.572, 177.000],
    ["M9", 871.572, 181.000]
]
sources.VSS = [
    ["M9", 53.988, 44.000],
    ["M9", 53.988, 48.000],
    ["M9", 53.988, 52.000],
    ["M9", 53.988, 56.000],
    ["M9", 47.724, 44.000],
    ["M9", 47.724, 48.000],
    ["M9", 47.724, 52.000],
    ["M9", 47.724, 56.000],
    ["M9", 53.988, 94.000],
    ["M9", 53.988, 98.000],
    ["M9", 53.988, 102.000],
    ["M9", 53.988, 106.000],
    ["M9", 47.724, 94.000],
    ["M9", 47.724, 98.000],
    ["M9", 47.724, 102.000],
    ["M9", 47.724, 106.000],
    ["M9", 53.988, 144.000],
    ["M9", 53.988, 148.000],
    ["M9", 53.988, 152.000],
    ["M9", 53.988, 156.000],
    ["M9", 47.724, 144.000],
    ["M9", 47.724, 148.000],
    ["M9", 47.724, 152.000],
    ["M9", 47.724, 156.000],
    ["M9", 53.988, 194.000],
    ["M9", 53.988, 198.000],
    ["M9", 53.988, 202.000],
    ["M9", 53.988, 206.000],
    ["M9", 47.724, 194.000],
    ["M9", 47.724, 198.000],
    ["M9", 47.724, 202.000],
    ["M9", 47.724, 206.000],
    ["M9", 104.100, 44.000],
    ["M9", 104.100, 48.000],
    ["M9", 104.100, 52.000],
    ["M9", 104.100, 56.000],
    ["M9", 97.836, 44.000],
    ["M9", 97.836, 48.000],
    ["M9", 97.836, 52.000],
    ["M9", 97.836, 56.000],
    ["M9", 104.100, 94.000],
    ["M9", 104.100, 98.000],
    ["M9", 104.100, 102.000],
    ["M9", 104.100, 106.000],
    ["M9", 97.836, 94.000],
    ["M9", 97.836, 98.000],
    ["M9", 97.836, 102.000],
    ["M9", 97.836, 106.000],
    ["M9", 104.100, 144.000],
    ["M9", 104.100, 148.000],
    ["M9", 104.100, 152.000],
    ["M9", 104.100, 156.000],
    ["M9", 97.836, 144.000],
    ["M9", 97.836, 148.000],
    ["M9", 97.836, 152.000],
    ["M9", 97.836, 156.000],
    ["M9", 104.100, 194.000],
    ["M9", 104.100, 198.000],
    ["M9", 104.100, 202.000],
    ["M9", 104.100, 206.000],
    ["M9", 97.836, 194.000],
    ["M9", 97.836, 198.000],
    ["M9", 97.836, 202.000],
    ["M9", 97.836, 206.000],
    ["M9", 154.212, 44.000],
    ["M9", 154.212, 48.000],
    ["M9", 154.212, 52.000],
    ["M9", 154.212, 56.000],
    ["M9", 147.948, 44.000],
    ["M9", 147.948, 48.000],
    ["M9", 147.948, 52.000],
    ["M9", 147.948, 56.000],
    ["M9", 154.212, 94.000],
    ["M9", 154.212, 98.000],
    ["M9", 154.212, 102.000],
    ["M9", 154.212, 106.000],
    ["M9", 147.948, 94.000],
    ["M9", 147.948, 98.000],
    ["M9", 147.948, 102.000],
    ["M9", 147.948, 106.000],
    ["M9", 154.212, 144.000],
    ["M9", 154.212, 148.000],
    ["M9", 154.212, 152.000],
    ["M9", 154.212, 156.000],
    ["M9", 147.948, 144.000],
    ["M9", 147.948, 148.000],
    ["M9", 147.948, 152.000],
    ["M9", 147.948, 156.000],
    ["M9", 154.212, 194.000],
    ["M9", 154.212, 198.000],
    ["M9", 154.212, 202.000],
    ["M9", 154.212, 206.000],
    ["M9", 147.948, 194.000],
    ["M9", 147.948, 198.000],
    ["M9", 147.948, 202.000],
    ["M9", 147.948, 206.000],
    ["M9", 204.324, 44.000],
    ["M9", 204.324, 48.000],
    ["M9", 204.324, 52.000],
    ["M9", 204.324, 56.000],
    ["M9", 198.060, 44.000],
    ["M9", 198.060, 48.000],
    ["M9", 198.060, 52.000],
    ["M9", 198.060, 56.000],
    ["M9", 204.324, 94.000],
    ["M9", 204.324, 98.000],
    ["M9", 204.324, 102.000],
    ["M9", 204.324, 106.000],
    ["M9", 198.060, 94.000],
    ["M9", 198.060, 98.000],
    ["M9", 198.060, 102.000],
    ["M9", 198.060, 106.000],
    ["M9", 204.324, 144.000],
    ["M9", 204.324, 148.000],
    ["M9", 204.324, 152.000],
    ["M9", 204.324, 156.000],
    ["M9", 198.060, 144.000],
    ["M9", 198.060, 148.000],
    ["M9", 198.060, 152.000],
    ["M9", 198.060, 156.000],
    ["M9", 204.324, 194.000],
    ["M9", 204.324, 198.000],
    ["M9", 204.324, 202.000],
    ["M9", 204.324, 206.000],
    ["M9", 198.060, 194.000],
    ["M9", 198.060, 198.000],
    ["M9", 198.060, 202.000],
    ["M9", 198.060, 206.000],
    ["M9", 254.436, 44.000],
    ["M9", 254.436, 48.000],
    ["M9", 254.436, 52.000],
    ["M9", 254.436, 56.000],
    ["M9", 248.172, 44.000],
    ["M9", 248.172, 48.000],
    ["M9", 248.172, 52.000],
    ["M9", 248.172, 56.000],
    ["M9", 254.436, 94.000],
    ["M9", 254.436, 98.000],
    ["M9", 254.436, 102.000],
    ["M9", 254.436, 106.000],
    ["M9", 248.172, 94.000],
    ["M9", 248.172, 98.000],
    ["M9", 248.172, 102.000],
    ["M9", 248.172, 106.000],
    ["M9", 254.436, 144.000],
    ["M9", 254.436, 148.000],
    ["M9", 254.436, 152.000],
    ["M9", 254.436, 156.000],
    ["M9", 248.172, 144.000],
    ["M9", 248.172, 148.000],
    ["M9", 248.172, 152.000],
    ["M9", 248.172, 156.000],
    ["M9", 254.436, 194.000],
    ["M9", 254.436, 198.000],
    ["M9", 254.436, 202.000],
    ["M9", 254.436, 206.000],
    ["M9", 248.172, 194.000],
    ["M9", 248.172, 198.000],
    ["M9", 248.172, 202.000],
    ["M9", 248.172, 206.000],
    ["M9", 304.548, 44.000],
    ["M9", 304.548, 48.000],
    ["M9", 304.548, 52.000],
    ["M9", 304.548, 56.000],
    ["M9", 298.284, 44.000],
    ["M9", 298.284, 48.000],
    ["M9", 298.284, 52.000],
    ["M9", 298.284, 56.000],
    ["M9", 292.020, 44.000],
    ["M9", 292.020, 48.000],
    ["M9", 292.020, 52.000],
    ["M9", 292.020, 56.000],
    ["M9", 304.548, 94.000],
    ["M9", 304.548, 98.000],
    ["M9", 304.548, 102.000],
    ["M9", 304.548, 106.000],
    ["M9", 298.284, 94.000],
    ["M9", 298.284, 98.000],
    ["M9", 298.284, 102.000],
    ["M9", 298.284, 106.000],
    ["M9", 292.020, 94.000],
    ["M9", 292.020, 98.000],
    ["M9", 292.020, 102.000],
    ["M9", 292.020, 106.000],
    ["M9", 304.548, 144.000],
    ["M9", 304.548, 148.000],
    ["M9", 304.548, 152.000],
    ["M9", 304.548, 156.000],
    ["M9", 298.284, 144.000],
    ["M9", 298.284, 148.000],
    ["M9", 298.284, 152.000],
    ["M9", 298.284, 156.000],
    ["M9", 292.020, 144.000],
    ["M9", 292.020, 148.000],
    ["M9", 292.020, 152.000],
    ["M9", 292.020, 156.000],
    ["M9", 304.548, 194.000],
    ["M9", 304.548, 198.000],
    ["M9", 304.548, 202.000],
    ["M9", 304.548, 206.000],
    ["M9", 298.284, 194.000],
    ["M9", 298.284, 198.000],
    ["M9", 298.284, 202.000],
    ["M9", 298.284, 206.000],
    ["M9", 292.020, 194.000],
    ["M9", 292.020, 198.000],
    ["M9", 292.020, 202.000],
    ["M9", 292.020, 206.000],
    ["M9", 354.660, 44.000],
    ["M9", 354.660, 48.000],
    ["M9", 354.660, 52.000],
    ["M9", 354.660, 56.000],
    ["M9", 348.396, 44.000],
    ["M9", 348.396, 48.000],
    ["M9", 348.396, 52.000],
    ["M9", 348.396, 56.000],
    ["M9", 342.132, 44.000],
    ["M9", 342.132, 48.000],
    ["M9", 342.132, 52.000],
    ["M9", 342.132, 56.000],
    ["M9", 354.660, 94.000],
    ["M9", 354.660, 98.000],
    ["M9", 354.660, 102.000],
    ["M9", 354.660, 106.000],
    ["M9", 348.396, 94.000],
    ["M9", 348.396, 98.000],
    ["M9", 348.396, 102.000],
    ["M9", 348.396, 106.000],
    ["M9", 342.132, 94.000],
    ["M9", 342.132, 98.000],
    ["M9", 342.132, 102.000],
    ["M9", 342.132, 106.000],
    ["M9", 354.660, 144.000],
    ["M9", 354.660, 148.000],
    ["M9", 354.660, 152.000],
    ["M9", 354.660, 156.000],
    ["M9", 348.396, 144.000],
    ["M9", 348.396, 148.000],
    ["M9", 348.396, 152.000],
    ["M9", 348.396, 156.000],
    ["M9", 342.132, 144.000],
    ["M9", 342.132, 148.000],
    ["M9", 342.132, 152.000],
    ["M9", 342.132, 156.000],
    ["M9", 354.660, 194.000],
    ["M9", 354.660, 198.000],
    ["M9", 354.660, 202.000],
    ["M9", 354.660, 206.000],
    ["M9", 348.396, 194.000],
    ["M9", 348.396, 198.000],
    ["M9", 348.396, 202.000],
    ["M9", 348.396, 206.000],
    ["M9", 342.132, 194.000],
    ["M9", 342.132, 198.000],
    ["M9", 342.132, 202.000],
    ["M9", 342.132, 206.000],
    ["M9", 404.772, 44.000],
    ["M9", 404.772, 48.000],
    ["M9", 404.772, 52.000],
    ["M9", 404.772, 56.000],
    ["M9", 398.508, 44.000],
    ["M9", 398.508, 48.000],
    ["M9", 398.508, 52.000],
    ["M9", 398.508, 56.000],
    ["M9", 392.244, 44.000],
    ["M9", 392.244, 48.000],
    ["M9", 392.244, 52.000],
    ["M9", 392.244, 56.000],
    ["M9", 404.772, 94.000],
    ["M9", 404.772, 98.000],
    ["M9", 404.772, 102.000],
    ["M9", 404.772, 106.000],
    ["M9", 398.508, 94.000],
    ["M9", 398.508, 98.000],
    ["M9", 398.508, 102.000],
    ["M9", 398.508, 106.000],
    ["M9", 392.244, 94.000],
    ["M9", 392.244, 98.000],
    ["M9", 392.244, 102.000],
    ["M9", 392.244, 106.000],
    ["M9", 404.772, 144.000],
    ["M9", 404.772, 148.000],
    ["M9", 404.772, 152.000],
    ["M9", 404.772, 156.000],
    ["M9", 398.508, 144.000],
    ["M9", 398.508, 148.000],
    ["M9", 398.508, 152.000],
    ["M9", 398.508, 156.000],
    ["M9", 392.244, 144.000],
    ["M9", 392.244, 148.000],
    ["M9", 392.244, 152.000],
    ["M9", 392.244, 156.000],
    ["M9", 404.772, 194.000],
    ["M9", 404.772, 198.000],
    ["M9", 404.772, 202.000],
    ["M9", 404.772, 206.000],
    ["M9", 398.508, 194.000],
    ["M9", 398.508, 198.000],
    ["M9", 398.508, 202.000],
    ["M9", 398.508, 206.000],
    ["M9", 392.244, 194.000],
    ["M9", 392.244, 198.000],
    ["M9", 392.244, 202.000],
    ["M9", 392.244, 206.000],
    ["M9", 454.884, 44.000],
    ["M9", 454.884, 48.000],
    ["M9", 454.884, 52.000],
    ["M9", 454.884, 56.000],
    ["M9", 448.620, 44.000],
    ["M9", 448.620, 48.000],
    ["M9", 448.620, 52.000],
    ["M9", 448.620, 56.000],
    ["M9", 442.356, 44.000],
    ["M9", 442.356, 48.000],
    ["M9", 442.356, 52.000],
    ["M9", 442.356, 56.000],
    ["M9", 454.884, 94.000],
    ["M9", 454.884, 98.000],
    ["M9", 454.884, 102.000],
    ["M9", 454.884, 106.000],
    ["M9", 448.620, 94.000],
    ["M9", 448.620, 98.000],
    ["M9", 448.620, 102.000],
    ["M9", 448.620, 106.000],
    ["M9", 442.356, 94.000],
    ["M9", 442.356, 98.000],
    ["M9", 442.356, 102.000],
    ["M9", 442.356, 106.000],
    ["M9", 454.884, 144.000],
    ["M9", 454.884, 148.000],
    ["M9", 454.884, 152.000],
    ["M9", 454.884, 156.000],
    ["M9", 448.620, 144.000],
    ["M9", 448.620, 148.000],
    ["M9", 448.620, 152.000],
    ["M9", 448.620, 156.000],
    ["M9", 442.356, 144.000],
    ["M9", 442.356, 148.000],
    ["M9", 442.356, 152.000],
    ["M9", 442.356, 156.000],
    ["M9", 454.884, 194.000],
    ["M9", 454.884, 198.000],
    ["M9", 454.884, 202.000],
    ["M9", 454.884, 206.000],
    ["M9", 448.620, 194.000],
    ["M9", 448.620, 198.000],
    ["M9", 448.620, 202.000],
    ["M9", 448.620, 206.000],
    ["M9", 442.356, 194.000],
    ["M9", 442.356, 198.000],
    ["M9", 442.356, 202.000],
    ["M9", 442.356, 206.000],
    ["M9", 504.996, 44.000],
    ["M9", 504.996, 48.000],
    ["M9", 504.996, 52.000],
    ["M9", 504.996, 56.000],
    ["M9", 498.732, 44.000],
    ["M9", 498.732, 48.000],
    ["M9", 498.732, 52.000],
    ["M9", 498.732, 56.000],
    ["M9", 492.468, 44.000],
    ["M9", 492.468, 48.000],
    ["M9", 492.468, 52.000],
    ["M9", 492.468, 56.000],
    ["M9", 504.996, 94.000],
    ["M9", 504.996, 98.000],
    ["M9", 504.996, 102.000],
    ["M9", 504.996, 106.000],
    ["M9", 498.732, 94.000],
    ["M9", 498.732, 98.000],
    ["M9", 498.732, 102.000],
    ["M9", 498.732, 106.000],
    ["M9", 492.468, 94.000],
    ["M9", 492.468, 98.000],
    ["M9", 492.468, 102.000],
    ["M9", 492.468, 106.000],
    ["M9", 504.996, 144.000],
    ["M9", 504.996, 148.000],
    ["M9", 504.996, 152.000],
    ["M9", 504.996, 156.000],
    ["M9", 498.732, 144.000],
    ["M9", 498.732, 148.000],
    ["M9", 498.732, 152.000],
    ["M9", 498.732, 156.000],
    ["M9", 492.468, 144.000],
    ["M9", 492.468, 148.000],
    ["M9", 492.468, 152.000],
    ["M9", 492.468, 156.000],
    ["M9", 504.996, 194.000],
    ["M9", 504.996, 198.000],
    ["M9", 504.996, 202.000],
    ["M9", 504.996, 206.000],
    ["M9", 498.732, 194.000],
    ["M9", 498.732, 198.000],
    ["M9", 498.732, 202.000],
    ["M9", 498.732, 206.000],
    ["M9", 492.468, 194.000],
    ["M9", 492.468, 198.000],
    ["M9", 492.468, 202.000],
    ["M9", 492.468, 206.000],
    ["M9", 555.108, 44.000],
    ["M9", 555.108, 48.000],
    ["M9", 555.108, 52.000],
    ["M9", 555.108, 56.000],
    ["M9", 548.844, 44.000],
    ["M9", 548.844, 48.000],
    ["M9", 548.844, 52.000],
    ["M9", 548.844, 56.000],
    ["M9", 542.580, 44.000],
    ["M9", 542.580, 48.000],
    ["M9", 542.580, 52.000],
    ["M9", 542.580, 56.000],
    ["M9", 555.108, 94.000],
    ["M9", 555.108, 98.000],
    ["M9", 555.108, 102.000],
    ["M9", 555.108, 106.000],
    ["M9", 548.844, 94.000],
    ["M9", 548.844, 98.000],
    ["M9", 548.844, 102.000],
    ["M9", 548.844, 106.000],
    ["M9", 542.580, 94.000],
    ["M9", 542.580, 98.000],
    ["M9", 542.580, 102.000],
    ["M9", 542.580, 106.000],
    ["M9", 555.108, 144.000],
    ["M9", 555.108, 148.000],
    ["M9", 555.108, 152.000],
    ["M9", 555.108, 156.000],
    ["M9", 548.844, 144.000],
    ["M9", 548.844, 148.000],
    ["M9", 548.844, 152.000],
    ["M9", 548.844, 156.000],
    ["M9", 542.580, 144.000],
    ["M9", 542.580, 148.000],
    ["M9", 542.580, 152.000],
    ["M9", 542.580, 156.000],
    ["M9", 555.108, 194.000],
    ["M9", 555.108, 198.000],
    ["M9", 555.108, 202.000],
    ["M9", 555.108, 206.000],
    ["M9", 548.844, 194.000],
    ["M9", 548.844, 198.000],
    ["M9", 548.844, 202.000],
    ["M9", 548.844, 206.000],
    ["M9", 542.580, 194.000],
    ["M9", 542.580, 198.000],
    ["M9", 542.580, 202.000],
    ["M9", 542.580, 206.000],
    ["M9", 605.220, 44.000],
    ["M9", 605.220, 48.000],
    ["M9", 605.220, 52.000],
    ["M9", 605.220, 56.000],
    ["M9", 598.956, 44.000],
    ["M9", 598.956, 48.000],
    ["M9", 598.956, 52.000],
    ["M9", 598.956, 56.000],
    ["M9", 592.692, 44.000],
    ["M9", 592.692, 48.000],
    ["M9", 592.692, 52.000],
    ["M9", 592.692, 56.000],
    ["M9", 605.220, 94.000],
    ["M9", 605.220, 98.000],
    ["M9", 605.220, 102.000],
    ["M9", 605.220, 106.000],
    ["M9", 598.956, 94.000],
    ["M9", 598.956, 98.000],
    ["M9", 598.956, 102.000],
    ["M9", 598.956, 106.000],
    ["M9", 592.692, 94.000],
    ["M9", 592.692, 98.000],
    ["M9", 592.692, 102.000],
    ["M9", 592.692, 106.000],
    ["M9", 605.220, 144.000],
    ["M9", 605.220, 148.000],
    ["M9", 605.220, 152.000],
    ["M9", 605.220, 156.000],
    ["M9", 598.956, 144.000],
    ["M9", 598.956, 148.000],
    ["M9", 598.956, 152.000],
    ["M9", 598.956, 156.000],
    ["M9", 592.692, 144.000],
    ["M9", 592.692, 148.000],
    ["M9", 592.692, 152.000],
    ["M9", 592.692, 156.000],
    ["M9", 605.220, 194.000],
    ["M9", 605.220, 198.000],
    ["M9", 605.220, 202.000],
    ["M9", 605.220, 206.000],
    ["M9", 598.956, 194.000],
    ["M9", 598.956, 198.000],
    ["M9", 598.956, 202.000],
    ["M9", 598.956, 206.000],
    ["M9", 592.692, 194.000],
    ["M9", 592.692, 198.000],
    ["M9", 592.692, 202.000],
    ["M9", 592.692, 206.000],
    ["M9", 655.332, 44.000],
    ["M9", 655.332, 48.000],
    ["M9", 655.332, 52.000],
    ["M9", 655.332, 56.000],
    ["M9", 649.068, 44.000],
    ["M9", 649.068, 48.000],
    ["M9", 649.068, 52.000],
    ["M9", 649.068, 56.000],
    ["M9", 642.804, 44.000],
    ["M9", 642.804, 48.000],
    ["M9", 642.804, 52.000],
    ["M9", 642.804, 56.000],
    ["M9", 655.332, 94.000],
    ["M9", 655.332, 98.000],
    ["M9", 655.332, 102.000],
    ["M9", 655.332, 106.000],
    ["M9", 649.068, 94.000],
    ["M9", 649.068, 98.000],
    ["M9", 649.068, 102.000],
    ["M9", 649.068, 106.000],
    ["M9", 642.804, 94.000],
    ["M9", 642.804, 98.000],
    ["M9", 642.804, 102.000],
    ["M9", 642.804, 106.000],
    ["M9", 655.332, 144.000],
    ["M9", 655.332, 148.000],
    ["M9", 655.332, 152.000],
    ["M9", 655.332, 156.000],
    ["M9", 649.068, 144.000],
    ["M9", 649.068, 148.000],
    ["M9", 649.068, 152.000],
    ["M9", 649.068, 156.000],
    ["M9", 642.804, 144.000],
    ["M9", 642.804, 148.000],
    ["M9", 642.804, 152.000],
    ["M9", 642.804, 156.000],
    ["M9", 655.332, 194.000],
    ["M9", 655.332, 198.000],
    ["M9", 655.332, 202.000],
    ["M9", 655.332, 206.000],
    ["M9", 649.068, 194.000],
    ["M9", 649.068, 198.000],
    ["M9", 649.068, 202.000],
    ["M9", 649.068, 206.000],
    ["M9", 642.804, 194.000],
    ["M9", 642.804, 198.000],
    ["M9", 642.804, 202.000],
    ["M9", 642.804, 206.000],
    ["M9", 705.444, 44.000],
    ["M9", 705.444, 48.000],
    ["M9", 705.444, 52.000],
    ["M9", 705.444, 56.000],
    ["M9", 699.180, 44.000],
    ["M9", 699.180, 48.000],
    ["M9", 699.180, 52.000],
    ["M9", 699.180, 56.000],
    ["M9", 692.916, 44.000],
    ["M9", 692.916, 48.000],
    ["M9", 692.916, 52.000],
    ["M9", 692.916, 56.000],
    ["M9", 705.444, 94.000],
    ["M9", 705.444, 98.000],
    ["M9", 705.444, 102.000],
    ["M9", 705.444, 106.000],
    ["M9", 699.180, 94.000],
    ["M9", 699.180, 98.000],
    ["M9", 699.180, 102.000],
    ["M9", 699.180, 106.000],
    ["M9", 692.916, 94.000],
    ["M9", 692.916, 98.000],
    ["M9", 692.916, 102.000],
    ["M9", 692.916, 106.000],
    ["M9", 705.444, 144.000],
    ["M9", 705.444, 148.000],
    ["M9", 705.444, 152.000],
    ["M9", 705.444, 156.000],
    ["M9", 699.180, 144.000],
    ["M9", 699.180, 148.000],
    ["M9", 699.180, 152.000],
    ["M9", 699.180, 156.000],
    ["M9", 692.916, 144.000],
    ["M9", 692.916, 148.000],
    ["M9", 692.916, 152.000],
    ["M9", 692.916, 156.000],
    ["M9", 705.444, 194.000],
    ["M9", 705.444, 198.000],
    ["M9", 705.444, 202.000],
    ["M9", 705.444, 206.000],
    ["M9", 699.180, 194.000],
    ["M9", 699.180, 198.000],
    ["M9", 699.180, 202.000],
    ["M9", 699.180, 206.000],
    ["M9", 692.916, 194.000],
    ["M9", 692.916, 198.000],
    ["M9", 692.916, 202.000],
    ["M9", 692.916, 206.000],
    ["M9", 755.556, 44.000],
    ["M9", 755.556, 48.000],
    ["M9", 755.556, 52.000],
    ["M9", 755.556, 56.000],
    ["M9", 749.292, 44.000],
    ["M9", 749.292, 48.000],
    ["M9", 749.292, 52.000],
    ["M9", 749.292, 56.000],
    ["M9", 743.028, 44.000],
    ["M9", 743.028, 48.000],
    ["M9", 743.028, 52.000],
    ["M9", 743.028, 56.000],
    ["M9", 755.556, 94.000],
    ["M9", 755.556, 98.000],
    ["M9", 755.556, 102.000],
    ["M9", 755.556, 106.000],
    ["M9", 749.292, 94.000],
    ["M9", 749.292, 98.000],
    ["M9", 749.292, 102.000],
    ["M9", 749.292, 106.000],
    ["M9", 743.028, 94.000],
    ["M9", 743.028, 98.000],
    ["M9", 743.028, 102.000],
    ["M9", 743.028, 106.000],
    ["M9", 755.556, 144.000],
    ["M9", 755.556, 148.000],
    ["M9", 755.556, 152.000],
    ["M9", 755.556, 156.000],
    ["M9", 749.292, 144.000],
    ["M9", 749.292, 148.000],
    ["M9", 749.292, 152.000],
    ["M9", 749.292, 156.000],
    ["M9", 743.028, 144.000],
    ["M9", 743.028, 148.000],
    ["M9", 743.028, 152.000],
    ["M9", 743.028, 156.000],
    ["M9", 755.556, 194.000],
    ["M9", 755.556, 198.000],
    ["M9", 755.556, 202.000],
    ["M9", 755.556, 206.000],
    ["M9", 749.292, 194.000],
    ["M9", 749.292, 198.000],
    ["M9", 749.292, 202.000],
    ["M9", 749.292, 206.000],
    ["M9", 743.028, 194.000],
    ["M9", 743.028, 198.000],
    ["M9", 743.028, 202.000],
    ["M9", 743.028, 206.000],
    ["M9", 805.668, 44.000],
    ["M9", 805.668, 48.000],
    ["M9", 805.668, 52.000],
    ["M9", 805.668, 56.000],
    ["M9", 799.404, 44.000],
    ["M9", 799.404, 48.000],
    ["M9", 799.404, 52.000],
    ["M9", 799.404, 56.000],
    ["M9", 793.140, 44.000],
    ["M9", 793.140, 48.000],
    ["M9", 793.140, 52.000],
    ["M9", 793.140, 56.000],
    ["M9", 805.668, 94.000],
    ["M9", 805.668, 98.000],
    ["M9", 805.668, 102.000],
    ["M9", 805.668, 106.000],
    ["M9", 799.404, 94.000],
    ["M9", 799.404, 98.000],
    ["M9", 799.404, 102.000],
    ["M9", 799.404, 106.000],
    ["M9", 793.140, 94.000],
    ["M9", 793.140, 98.000],
    ["M9", 793.140, 102.000],
    ["M9", 793.140, 106.000],
    ["M9", 805.668, 144.000],
    ["M9", 805.668, 148.000],
    ["M9", 805.668, 152.000],
    ["M9", 805.668, 156.000],
    ["M9", 799.404, 144.000],
    ["M9", 799.404, 148.000],
    ["M9", 799.404, 152.000],
    ["M9", 799.404, 156.000],
    ["M9", 793.140, 144.000],
    ["M9", 793.140, 148.000],
    ["M9", 793.140, 152.000],
    ["M9", 793.140, 156.000],
    ["M9", 805.668, 194.000],
    ["M9", 805.668, 198.000],
    ["M9", 805.668, 202.000],
    ["M9", 805.668, 206.000],
    ["M9", 799.404, 194.000],
    ["M9", 799.404, 198.000],
    ["M9", 799.404, 202.000],
    ["M9", 799.404, 206.000],
    ["M9", 793.140, 194.000],
    ["M9", 793.140, 198.000],
    ["M9", 793.140, 202.000],
    ["M9", 793.140, 206.000],
    ["M9", 855.780, 44.000],
    ["M9", 855.780, 48.000],
    ["M9", 855.780, 52.000],
    ["M9", 855.780, 56.000],
    ["M9", 849.516, 44.000],
    ["M9", 849.516, 48.000],
    ["M9", 849.516, 52.000],
    ["M9", 849.516, 56.000],
    ["M9", 843.252, 44.000],
    ["M9", 843.252, 48.000],
    ["M9", 843.252, 52.000],
    ["M9", 843.252, 56.000],
    ["M9", 855.780, 94.000],
    ["M9", 855.780, 98.000],
    ["M9", 855.780, 102.000],
    ["M9", 855.780, 106.000],
    ["M9", 849.516, 94.000],
    ["M9", 849.516, 98.000],
    ["M9", 849.516, 102.000],
    ["M9", 849.516, 106.000],
    ["M9", 843.252, 94.000],
    ["M9", 843.252, 98.000],
    ["M9", 843.252, 102.000],
    ["M9", 843.252, 106.000],
    ["M9", 855.780, 144.000],
    ["M9", 855.780, 148.000],
    ["M9", 855.780, 152.000],
    ["M9", 855.780, 156.000],
    ["M9", 849.516, 144.000],
    ["M9", 849.516, 148.000],
    ["M9", 849.516, 152.000],
    ["M9", 849.516, 156.000],
    ["M9", 843.252, 144.000],
    ["M9", 843.252, 148.000],
    ["M9", 843.252, 152.000],
    ["M9", 843.252, 156.000],
    ["M9", 855.780, 194.000],
    ["M9", 855.780, 198.000],
    ["M9", 855.780, 202.000],
    ["M9", 855.780, 206.000],
    ["M9", 849.516, 194.000],
    ["M9", 849.516, 198.000],
    ["M9", 849.516, 202.000],
    ["M9", 849.516, 206.000],
    ["M9", 843.252, 194.000],
    ["M9", 843.252, 198.000],
    ["M9", 843.252, 202.000],
    ["M9", 843.252, 206.000]
]
