# Supply bumps of saf_top on M9, written by flow/top/pdn.tcl
[power]
sources.VDD = [
  ["M9", 24.680, 19.000],
  ["M9", 24.680, 25.000],
  ["M9", 24.680, 31.000],
  ["M9", 24.680, 69.000],
  ["M9", 24.680, 75.000],
  ["M9", 24.680, 81.000],
  ["M9", 24.680, 119.000],
  ["M9", 24.680, 125.000],
  ["M9", 24.680, 131.000],
  ["M9", 24.680, 169.000],
  ["M9", 24.680, 175.000],
  ["M9", 24.680, 181.000],
  ["M9", 24.680, 219.000],
  ["M9", 24.680, 225.000],
  ["M9", 24.680, 231.000],
  ["M9", 24.680, 269.000],
  ["M9", 24.680, 275.000],
  ["M9", 24.680, 281.000],
  ["M9", 50.600, 44.000],
  ["M9", 50.600, 50.000],
  ["M9", 50.600, 56.000],
  ["M9", 50.600, 94.000],
  ["M9", 50.600, 100.000],
  ["M9", 50.600, 106.000],
  ["M9", 50.600, 144.000],
  ["M9", 50.600, 150.000],
  ["M9", 50.600, 156.000],
  ["M9", 50.600, 194.000],
  ["M9", 50.600, 200.000],
  ["M9", 50.600, 206.000],
  ["M9", 50.600, 244.000],
  ["M9", 50.600, 250.000],
  ["M9", 50.600, 256.000],
  ["M9", 50.600, 294.000],
  ["M9", 50.600, 300.000],
  ["M9", 50.600, 306.000],
  ["M9", 67.880, 19.000],
  ["M9", 67.880, 25.000],
  ["M9", 67.880, 31.000],
  ["M9", 76.520, 19.000],
  ["M9", 76.520, 25.000],
  ["M9", 76.520, 31.000],
  ["M9", 67.880, 69.000],
  ["M9", 67.880, 75.000],
  ["M9", 67.880, 81.000],
  ["M9", 76.520, 69.000],
  ["M9", 76.520, 75.000],
  ["M9", 76.520, 81.000],
  ["M9", 67.880, 119.000],
  ["M9", 67.880, 125.000],
  ["M9", 67.880, 131.000],
  ["M9", 76.520, 119.000],
  ["M9", 76.520, 125.000],
  ["M9", 76.520, 131.000],
  ["M9", 67.880, 169.000],
  ["M9", 67.880, 175.000],
  ["M9", 67.880, 181.000],
  ["M9", 76.520, 169.000],
  ["M9", 76.520, 175.000],
  ["M9", 76.520, 181.000],
  ["M9", 67.880, 219.000],
  ["M9", 67.880, 225.000],
  ["M9", 67.880, 231.000],
  ["M9", 76.520, 219.000],
  ["M9", 76.520, 225.000],
  ["M9", 76.520, 231.000],
  ["M9", 67.880, 269.000],
  ["M9", 67.880, 275.000],
  ["M9", 67.880, 281.000],
  ["M9", 76.520, 269.000],
  ["M9", 76.520, 275.000],
  ["M9", 76.520, 281.000],
  ["M9", 93.800, 44.000],
  ["M9", 93.800, 50.000],
  ["M9", 93.800, 56.000],
  ["M9", 102.440, 44.000],
  ["M9", 102.440, 50.000],
  ["M9", 102.440, 56.000],
  ["M9", 93.800, 94.000],
  ["M9", 93.800, 100.000],
  ["M9", 93.800, 106.000],
  ["M9", 102.440, 94.000],
  ["M9", 102.440, 100.000],
  ["M9", 102.440, 106.000],
  ["M9", 93.800, 144.000],
  ["M9", 93.800, 150.000],
  ["M9", 93.800, 156.000],
  ["M9", 102.440, 144.000],
  ["M9", 102.440, 150.000],
  ["M9", 102.440, 156.000],
  ["M9", 93.800, 194.000],
  ["M9", 93.800, 200.000],
  ["M9", 93.800, 206.000],
  ["M9", 102.440, 194.000],
  ["M9", 102.440, 200.000],
  ["M9", 102.440, 206.000],
  ["M9", 93.800, 244.000],
  ["M9", 93.800, 250.000],
  ["M9", 93.800, 256.000],
  ["M9", 102.440, 244.000],
  ["M9", 102.440, 250.000],
  ["M9", 102.440, 256.000],
  ["M9", 93.800, 294.000],
  ["M9", 93.800, 300.000],
  ["M9", 93.800, 306.000],
  ["M9", 102.440, 294.000],
  ["M9", 102.440, 300.000],
  ["M9", 102.440, 306.000],
  ["M9", 119.720, 19.000],
  ["M9", 119.720, 25.000],
  ["M9", 119.720, 31.000],
  ["M9", 128.360, 19.000],
  ["M9", 128.360, 25.000],
  ["M9", 128.360, 31.000],
  ["M9", 119.720, 69.000],
  ["M9", 119.720, 75.000],
  ["M9", 119.720, 81.000],
  ["M9", 128.360, 69.000],
  ["M9", 128.360, 75.000],
  ["M9", 128.360, 81.000],
  ["M9", 119.720, 119.000],
  ["M9", 119.720, 125.000],
  ["M9", 119.720, 131.000],
  ["M9", 128.360, 119.000],
  ["M9", 128.360, 125.000],
  ["M9", 128.360, 131.000],
  ["M9", 119.720, 169.000],
  ["M9", 119.720, 175.000],
  ["M9", 119.720, 181.000],
  ["M9", 128.360, 169.000],
  ["M9", 128.360, 175.000],
  ["M9", 128.360, 181.000],
  ["M9", 119.720, 219.000],
  ["M9", 119.720, 225.000],
  ["M9", 119.720, 231.000],
  ["M9", 128.360, 219.000],
  ["M9", 128.360, 225.000],
  ["M9", 128.360, 231.000],
  ["M9", 119.720, 269.000],
  ["M9", 119.720, 275.000],
  ["M9", 119.720, 281.000],
  ["M9", 128.360, 269.000],
  ["M9", 128.360, 275.000],
  ["M9", 128.360, 281.000],
  ["M9", 145.640, 44.000],
  ["M9", 145.640, 50.000],
  ["M9", 145.640, 56.000],
  ["M9", 154.280, 44.000],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 56.000],
  ["M9", 145.640, 94.000],
  ["M9", 145.640, 100.000],
  ["M9", 145.640, 106.000],
  ["M9", 154.280, 94.000],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 106.000],
  ["M9", 145.640, 144.000],
  ["M9", 145.640, 150.000],
  ["M9", 145.640, 156.000],
  ["M9", 154.280, 144.000],
  ["M9", 154.280, 150.000],
  ["M9", 154.280, 156.000],
  ["M9", 145.640, 194.000],
  ["M9", 145.640, 200.000],
  ["M9", 145.640, 206.000],
  ["M9", 154.280, 194.000],
  ["M9", 154.280, 200.000],
  ["M9", 154.280, 206.000],
  ["M9", 145.640, 244.000],
  ["M9", 145.640, 250.000],
  ["M9", 145.640, 256.000],
  ["M9", 154.280, 244.000],
  ["M9", 154.280, 250.000],
  ["M9", 154.280, 256.000],
  ["M9", 145.640, 294.000],
  ["M9", 145.640, 300.000],
  ["M9", 145.640, 306.000],
  ["M9", 154.280, 294.000],
  ["M9", 154.280, 300.000],
  ["M9", 154.280, 306.000],
  ["M9", 171.560, 19.000],
  ["M9", 171.560, 25.000],
  ["M9", 171.560, 31.000],
  ["M9", 180.200, 19.000],
  ["M9", 180.200, 25.000],
  ["M9", 180.200, 31.000],
  ["M9", 171.560, 69.000],
  ["M9", 171.560, 75.000],
  ["M9", 171.560, 81.000],
  ["M9", 180.200, 69.000],
  ["M9", 180.200, 75.000],
  ["M9", 180.200, 81.000],
  ["M9", 171.560, 119.000],
  ["M9", 171.560, 125.000],
  ["M9", 171.560, 131.000],
  ["M9", 180.200, 119.000],
  ["M9", 180.200, 125.000],
  ["M9", 180.200, 131.000],
  ["M9", 171.560, 169.000],
  ["M9", 171.560, 175.000],
  ["M9", 171.560, 181.000],
  ["M9", 180.200, 169.000],
  ["M9", 180.200, 175.000],
  ["M9", 180.200, 181.000],
  ["M9", 171.560, 219.000],
  ["M9", 171.560, 225.000],
  ["M9", 171.560, 231.000],
  ["M9", 180.200, 219.000],
  ["M9", 180.200, 225.000],
  ["M9", 180.200, 231.000],
  ["M9", 171.560, 269.000],
  ["M9", 171.560, 275.000],
  ["M9", 171.560, 281.000],
  ["M9", 180.200, 269.000],
  ["M9", 180.200, 275.000],
  ["M9", 180.200, 281.000],
  ["M9", 197.480, 44.000],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 56.000],
  ["M9", 206.120, 44.000],
  ["M9", 206.120, 50.000],
  ["M9", 206.120, 56.000],
  ["M9", 197.480, 94.000],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 106.000],
  ["M9", 206.120, 94.000],
  ["M9", 206.120, 100.000],
  ["M9", 206.120, 106.000],
  ["M9", 197.480, 144.000],
  ["M9", 197.480, 150.000],
  ["M9", 197.480, 156.000],
  ["M9", 206.120, 144.000],
  ["M9", 206.120, 150.000],
  ["M9", 206.120, 156.000],
  ["M9", 197.480, 194.000],
  ["M9", 197.480, 200.000],
  ["M9", 197.480, 206.000],
  ["M9", 206.120, 194.000],
  ["M9", 206.120, 200.000],
  ["M9", 206.120, 206.000],
  ["M9", 197.480, 244.000],
  ["M9", 197.480, 250.000],
  ["M9", 197.480, 256.000],
  ["M9", 206.120, 244.000],
  ["M9", 206.120, 250.000],
  ["M9", 206.120, 256.000],
  ["M9", 197.480, 294.000],
  ["M9", 197.480, 300.000],
  ["M9", 197.480, 306.000],
  ["M9", 206.120, 294.000],
  ["M9", 206.120, 300.000],
  ["M9", 206.120, 306.000],
  ["M9", 223.400, 19.000],
  ["M9", 223.400, 25.000],
  ["M9", 223.400, 31.000],
  ["M9", 232.040, 19.000],
  ["M9", 232.040, 25.000],
  ["M9", 232.040, 31.000],
  ["M9", 223.400, 69.000],
  ["M9", 223.400, 75.000],
  ["M9", 223.400, 81.000],
  ["M9", 232.040, 69.000],
  ["M9", 232.040, 75.000],
  ["M9", 232.040, 81.000],
  ["M9", 223.400, 119.000],
  ["M9", 223.400, 125.000],
  ["M9", 223.400, 131.000],
  ["M9", 232.040, 119.000],
  ["M9", 232.040, 125.000],
  ["M9", 232.040, 131.000],
  ["M9", 223.400, 169.000],
  ["M9", 223.400, 175.000],
  ["M9", 223.400, 181.000],
  ["M9", 232.040, 169.000],
  ["M9", 232.040, 175.000],
  ["M9", 232.040, 181.000],
  ["M9", 223.400, 219.000],
  ["M9", 223.400, 225.000],
  ["M9", 223.400, 231.000],
  ["M9", 232.040, 219.000],
  ["M9", 232.040, 225.000],
  ["M9", 232.040, 231.000],
  ["M9", 223.400, 269.000],
  ["M9", 223.400, 275.000],
  ["M9", 223.400, 281.000],
  ["M9", 232.040, 269.000],
  ["M9", 232.040, 275.000],
  ["M9", 232.040, 281.000],
  ["M9", 249.320, 44.000],
  ["M9", 249.320, 50.000],
  ["M9", 249.320, 56.000],
  ["M9", 257.960, 44.000],
  ["M9", 257.960, 50.000],
  ["M9", 257.960, 56.000],
  ["M9", 249.320, 94.000],
  ["M9", 249.320, 100.000],
  ["M9", 249.320, 106.000],
  ["M9", 257.960, 94.000],
  ["M9", 257.960, 100.000],
  ["M9", 257.960, 106.000],
  ["M9", 249.320, 144.000],
  ["M9", 249.320, 150.000],
  ["M9", 249.320, 156.000],
  ["M9", 257.960, 144.000],
  ["M9", 257.960, 150.000],
  ["M9", 257.960, 156.000],
  ["M9", 249.320, 194.000],
  ["M9", 249.320, 200.000],
  ["M9", 249.320, 206.000],
  ["M9", 257.960, 194.000],
  ["M9", 257.960, 200.000],
  ["M9", 257.960, 206.000],
  ["M9", 249.320, 244.000],
  ["M9", 249.320, 250.000],
  ["M9", 249.320, 256.000],
  ["M9", 257.960, 244.000],
  ["M9", 257.960, 250.000],
  ["M9", 257.960, 256.000],
  ["M9", 249.320, 294.000],
  ["M9", 249.320, 300.000],
  ["M9", 249.320, 306.000],
  ["M9", 257.960, 294.000],
  ["M9", 257.960, 300.000],
  ["M9", 257.960, 306.000],
  ["M9", 275.240, 19.000],
  ["M9", 275.240, 25.000],
  ["M9", 275.240, 31.000],
  ["M9", 275.240, 69.000],
  ["M9", 275.240, 75.000],
  ["M9", 275.240, 81.000],
  ["M9", 275.240, 119.000],
  ["M9", 275.240, 125.000],
  ["M9", 275.240, 131.000],
  ["M9", 275.240, 169.000],
  ["M9", 275.240, 175.000],
  ["M9", 275.240, 181.000],
  ["M9", 275.240, 219.000],
  ["M9", 275.240, 225.000],
  ["M9", 275.240, 231.000],
  ["M9", 275.240, 269.000],
  ["M9", 275.240, 275.000],
  ["M9", 275.240, 281.000],
  ["M9", 292.520, 44.000],
  ["M9", 292.520, 50.000],
  ["M9", 292.520, 56.000],
  ["M9", 301.160, 44.000],
  ["M9", 301.160, 50.000],
  ["M9", 301.160, 56.000],
  ["M9", 292.520, 94.000],
  ["M9", 292.520, 100.000],
  ["M9", 292.520, 106.000],
  ["M9", 301.160, 94.000],
  ["M9", 301.160, 100.000],
  ["M9", 301.160, 106.000],
  ["M9", 292.520, 144.000],
  ["M9", 292.520, 150.000],
  ["M9", 292.520, 156.000],
  ["M9", 301.160, 144.000],
  ["M9", 301.160, 150.000],
  ["M9", 301.160, 156.000],
  ["M9", 292.520, 194.000],
  ["M9", 292.520, 200.000],
  ["M9", 292.520, 206.000],
  ["M9", 301.160, 194.000],
  ["M9", 301.160, 200.000],
  ["M9", 301.160, 206.000],
  ["M9", 292.520, 244.000],
  ["M9", 292.520, 250.000],
  ["M9", 292.520, 256.000],
  ["M9", 301.160, 244.000],
  ["M9", 301.160, 250.000],
  ["M9", 301.160, 256.000],
  ["M9", 292.520, 294.000],
  ["M9", 292.520, 300.000],
  ["M9", 292.520, 306.000],
  ["M9", 301.160, 294.000],
  ["M9", 301.160, 300.000],
  ["M9", 301.160, 306.000],
  ["M9", 318.440, 19.000],
  ["M9", 318.440, 25.000],
  ["M9", 318.440, 31.000],
  ["M9", 327.080, 19.000],
  ["M9", 327.080, 25.000],
  ["M9", 327.080, 31.000],
  ["M9", 318.440, 69.000],
  ["M9", 318.440, 75.000],
  ["M9", 318.440, 81.000],
  ["M9", 327.080, 69.000],
  ["M9", 327.080, 75.000],
  ["M9", 327.080, 81.000],
  ["M9", 318.440, 119.000],
  ["M9", 318.440, 125.000],
  ["M9", 318.440, 131.000],
  ["M9", 327.080, 119.000],
  ["M9", 327.080, 125.000],
  ["M9", 327.080, 131.000],
  ["M9", 318.440, 169.000],
  ["M9", 318.440, 175.000],
  ["M9", 318.440, 181.000],
  ["M9", 327.080, 169.000],
  ["M9", 327.080, 175.000],
  ["M9", 327.080, 181.000],
  ["M9", 318.440, 219.000],
  ["M9", 318.440, 225.000],
  ["M9", 318.440, 231.000],
  ["M9", 327.080, 219.000],
  ["M9", 327.080, 225.000],
  ["M9", 327.080, 231.000],
  ["M9", 318.440, 269.000],
  ["M9", 318.440, 275.000],
  ["M9", 318.440, 281.000],
  ["M9", 327.080, 269.000],
  ["M9", 327.080, 275.000],
  ["M9", 327.080, 281.000],
  ["M9", 344.360, 44.000],
  ["M9", 344.360, 50.000],
  ["M9", 344.360, 56.000],
  ["M9", 353.000, 44.000],
  ["M9", 353.000, 50.000],
  ["M9", 353.000, 56.000],
  ["M9", 344.360, 94.000],
  ["M9", 344.360, 100.000],
  ["M9", 344.360, 106.000],
  ["M9", 353.000, 94.000],
  ["M9", 353.000, 100.000],
  ["M9", 353.000, 106.000],
  ["M9", 344.360, 144.000],
  ["M9", 344.360, 150.000],
  ["M9", 344.360, 156.000],
  ["M9", 353.000, 144.000],
  ["M9", 353.000, 150.000],
  ["M9", 353.000, 156.000],
  ["M9", 344.360, 194.000],
  ["M9", 344.360, 200.000],
  ["M9", 344.360, 206.000],
  ["M9", 353.000, 194.000],
  ["M9", 353.000, 200.000],
  ["M9", 353.000, 206.000],
  ["M9", 344.360, 244.000],
  ["M9", 344.360, 250.000],
  ["M9", 344.360, 256.000],
  ["M9", 353.000, 244.000],
  ["M9", 353.000, 250.000],
  ["M9", 353.000, 256.000],
  ["M9", 344.360, 294.000],
  ["M9", 344.360, 300.000],
  ["M9", 344.360, 306.000],
  ["M9", 353.000, 294.000],
  ["M9", 353.000, 300.000],
  ["M9", 353.000, 306.000],
  ["M9", 396.200, 11.500],
  ["M9", 396.200, 17.500],
  ["M9", 396.200, 23.500],
  ["M9", 404.840, 11.500],
  ["M9", 404.840, 17.500],
  ["M9", 404.840, 23.500],
  ["M9", 396.200, 46.500],
  ["M9", 396.200, 52.500],
  ["M9", 396.200, 58.500],
  ["M9", 404.840, 46.500],
  ["M9", 404.840, 52.500],
  ["M9", 404.840, 58.500],
  ["M9", 396.200, 81.500],
  ["M9", 396.200, 87.500],
  ["M9", 396.200, 93.500],
  ["M9", 404.840, 81.500],
  ["M9", 404.840, 87.500],
  ["M9", 404.840, 93.500],
  ["M9", 396.200, 116.500],
  ["M9", 396.200, 122.500],
  ["M9", 396.200, 128.500],
  ["M9", 404.840, 116.500],
  ["M9", 404.840, 122.500],
  ["M9", 404.840, 128.500],
  ["M9", 396.200, 151.500],
  ["M9", 396.200, 157.500],
  ["M9", 396.200, 163.500],
  ["M9", 404.840, 151.500],
  ["M9", 404.840, 157.500],
  ["M9", 404.840, 163.500],
  ["M9", 396.200, 186.500],
  ["M9", 396.200, 192.500],
  ["M9", 396.200, 198.500],
  ["M9", 404.840, 186.500],
  ["M9", 404.840, 192.500],
  ["M9", 404.840, 198.500],
  ["M9", 396.200, 221.500],
  ["M9", 396.200, 227.500],
  ["M9", 396.200, 233.500],
  ["M9", 404.840, 221.500],
  ["M9", 404.840, 227.500],
  ["M9", 404.840, 233.500],
  ["M9", 396.200, 256.500],
  ["M9", 396.200, 262.500],
  ["M9", 396.200, 268.500],
  ["M9", 404.840, 256.500],
  ["M9", 404.840, 262.500],
  ["M9", 404.840, 268.500],
  ["M9", 396.200, 291.500],
  ["M9", 396.200, 297.500],
  ["M9", 396.200, 303.500],
  ["M9", 404.840, 291.500],
  ["M9", 404.840, 297.500],
  ["M9", 404.840, 303.500],
  ["M9", 422.120, 29.000],
  ["M9", 422.120, 35.000],
  ["M9", 422.120, 41.000],
  ["M9", 430.760, 29.000],
  ["M9", 430.760, 35.000],
  ["M9", 430.760, 41.000],
  ["M9", 422.120, 64.000],
  ["M9", 422.120, 70.000],
  ["M9", 422.120, 76.000],
  ["M9", 430.760, 64.000],
  ["M9", 430.760, 70.000],
  ["M9", 430.760, 76.000],
  ["M9", 422.120, 99.000],
  ["M9", 422.120, 105.000],
  ["M9", 422.120, 111.000],
  ["M9", 430.760, 99.000],
  ["M9", 430.760, 105.000],
  ["M9", 430.760, 111.000],
  ["M9", 422.120, 134.000],
  ["M9", 422.120, 140.000],
  ["M9", 422.120, 146.000],
  ["M9", 430.760, 134.000],
  ["M9", 430.760, 140.000],
  ["M9", 430.760, 146.000],
  ["M9", 422.120, 169.000],
  ["M9", 422.120, 175.000],
  ["M9", 422.120, 181.000],
  ["M9", 430.760, 169.000],
  ["M9", 430.760, 175.000],
  ["M9", 430.760, 181.000],
  ["M9", 422.120, 204.000],
  ["M9", 422.120, 210.000],
  ["M9", 422.120, 216.000],
  ["M9", 430.760, 204.000],
  ["M9", 430.760, 210.000],
  ["M9", 430.760, 216.000],
  ["M9", 422.120, 239.000],
  ["M9", 422.120, 245.000],
  ["M9", 422.120, 251.000],
  ["M9", 430.760, 239.000],
  ["M9", 430.760, 245.000],
  ["M9", 430.760, 251.000],
  ["M9", 422.120, 274.000],
  ["M9", 422.120, 280.000],
  ["M9", 422.120, 286.000],
  ["M9", 430.760, 274.000],
  ["M9", 430.760, 280.000],
  ["M9", 430.760, 286.000],
  ["M9", 448.040, 11.500],
  ["M9", 448.040, 17.500],
  ["M9", 448.040, 23.500],
  ["M9", 456.680, 11.500],
  ["M9", 456.680, 17.500],
  ["M9", 456.680, 23.500],
  ["M9", 448.040, 46.500],
  ["M9", 448.040, 52.500],
  ["M9", 448.040, 58.500],
  ["M9", 456.680, 46.500],
  ["M9", 456.680, 52.500],
  ["M9", 456.680, 58.500],
  ["M9", 448.040, 81.500],
  ["M9", 448.040, 87.500],
  ["M9", 448.040, 93.500],
  ["M9", 456.680, 81.500],
  ["M9", 456.680, 87.500],
  ["M9", 456.680, 93.500],
  ["M9", 448.040, 116.500],
  ["M9", 448.040, 122.500],
  ["M9", 448.040, 128.500],
  ["M9", 456.680, 116.500],
  ["M9", 456.680, 122.500],
  ["M9", 456.680, 128.500],
  ["M9", 448.040, 151.500],
  ["M9", 448.040, 157.500],
  ["M9", 448.040, 163.500],
  ["M9", 456.680, 151.500],
  ["M9", 456.680, 157.500],
  ["M9", 456.680, 163.500],
  ["M9", 448.040, 186.500],
  ["M9", 448.040, 192.500],
  ["M9", 448.040, 198.500],
  ["M9", 456.680, 186.500],
  ["M9", 456.680, 192.500],
  ["M9", 456.680, 198.500],
  ["M9", 448.040, 221.500],
  ["M9", 448.040, 227.500],
  ["M9", 448.040, 233.500],
  ["M9", 456.680, 221.500],
  ["M9", 456.680, 227.500],
  ["M9", 456.680, 233.500],
  ["M9", 448.040, 256.500],
  ["M9", 448.040, 262.500],
  ["M9", 448.040, 268.500],
  ["M9", 456.680, 256.500],
  ["M9", 456.680, 262.500],
  ["M9", 456.680, 268.500],
  ["M9", 448.040, 291.500],
  ["M9", 448.040, 297.500],
  ["M9", 448.040, 303.500],
  ["M9", 456.680, 291.500],
  ["M9", 456.680, 297.500],
  ["M9", 456.680, 303.500]
]
sources.VSS = [
  ["M9", 20.360, 44.000],
  ["M9", 20.360, 50.000],
  ["M9", 20.360, 56.000],
  ["M9", 29.000, 44.000],
  ["M9", 29.000, 50.000],
  ["M9", 29.000, 56.000],
  ["M9", 20.360, 94.000],
  ["M9", 20.360, 100.000],
  ["M9", 20.360, 106.000],
  ["M9", 29.000, 94.000],
  ["M9", 29.000, 100.000],
  ["M9", 29.000, 106.000],
  ["M9", 20.360, 144.000],
  ["M9", 20.360, 150.000],
  ["M9", 20.360, 156.000],
  ["M9", 29.000, 144.000],
  ["M9", 29.000, 150.000],
  ["M9", 29.000, 156.000],
  ["M9", 20.360, 194.000],
  ["M9", 20.360, 200.000],
  ["M9", 20.360, 206.000],
  ["M9", 29.000, 194.000],
  ["M9", 29.000, 200.000],
  ["M9", 29.000, 206.000],
  ["M9", 20.360, 244.000],
  ["M9", 20.360, 250.000],
  ["M9", 20.360, 256.000],
  ["M9", 29.000, 244.000],
  ["M9", 29.000, 250.000],
  ["M9", 29.000, 256.000],
  ["M9", 20.360, 294.000],
  ["M9", 20.360, 300.000],
  ["M9", 20.360, 306.000],
  ["M9", 29.000, 294.000],
  ["M9", 29.000, 300.000],
  ["M9", 29.000, 306.000],
  ["M9", 46.280, 19.000],
  ["M9", 46.280, 25.000],
  ["M9", 46.280, 31.000],
  ["M9", 54.920, 19.000],
  ["M9", 54.920, 25.000],
  ["M9", 54.920, 31.000],
  ["M9", 46.280, 69.000],
  ["M9", 46.280, 75.000],
  ["M9", 46.280, 81.000],
  ["M9", 54.920, 69.000],
  ["M9", 54.920, 75.000],
  ["M9", 54.920, 81.000],
  ["M9", 46.280, 119.000],
  ["M9", 46.280, 125.000],
  ["M9", 46.280, 131.000],
  ["M9", 54.920, 119.000],
  ["M9", 54.920, 125.000],
  ["M9", 54.920, 131.000],
  ["M9", 46.280, 169.000],
  ["M9", 46.280, 175.000],
  ["M9", 46.280, 181.000],
  ["M9", 54.920, 169.000],
  ["M9", 54.920, 175.000],
  ["M9", 54.920, 181.000],
  ["M9", 46.280, 219.000],
  ["M9", 46.280, 225.000],
  ["M9", 46.280, 231.000],
  ["M9", 54.920, 219.000],
  ["M9", 54.920, 225.000],
  ["M9", 54.920, 231.000],
  ["M9", 46.280, 269.000],
  ["M9", 46.280, 275.000],
  ["M9", 46.280, 281.000],
  ["M9", 54.920, 269.000],
  ["M9", 54.920, 275.000],
  ["M9", 54.920, 281.000],
  ["M9", 72.200, 44.000],
  ["M9", 72.200, 50.000],
  ["M9", 72.200, 56.000],
  ["M9", 80.840, 44.000],
  ["M9", 80.840, 50.000],
  ["M9", 80.840, 56.000],
  ["M9", 72.200, 94.000],
  ["M9", 72.200, 100.000],
  ["M9", 72.200, 106.000],
  ["M9", 80.840, 94.000],
  ["M9", 80.840, 100.000],
  ["M9", 80.840, 106.000],
  ["M9", 72.200, 144.000],
  ["M9", 72.200, 150.000],
  ["M9", 72.200, 156.000],
  ["M9", 80.840, 144.000],
  ["M9", 80.840, 150.000],
  ["M9", 80.840, 156.000],
  ["M9", 72.200, 194.000],
  ["M9", 72.200, 200.000],
  ["M9", 72.200, 206.000],
  ["M9", 80.840, 194.000],
  ["M9", 80.840, 200.000],
  ["M9", 80.840, 206.000],
  ["M9", 72.200, 244.000],
  ["M9", 72.200, 250.000],
  ["M9", 72.200, 256.000],
  ["M9", 80.840, 244.000],
  ["M9", 80.840, 250.000],
  ["M9", 80.840, 256.000],
  ["M9", 72.200, 294.000],
  ["M9", 72.200, 300.000],
  ["M9", 72.200, 306.000],
  ["M9", 80.840, 294.000],
  ["M9", 80.840, 300.000],
  ["M9", 80.840, 306.000],
  ["M9", 98.120, 19.000],
  ["M9", 98.120, 25.000],
  ["M9", 98.120, 31.000],
  ["M9", 106.760, 19.000],
  ["M9", 106.760, 25.000],
  ["M9", 106.760, 31.000],
  ["M9", 98.120, 69.000],
  ["M9", 98.120, 75.000],
  ["M9", 98.120, 81.000],
  ["M9", 106.760, 69.000],
  ["M9", 106.760, 75.000],
  ["M9", 106.760, 81.000],
  ["M9", 98.120, 119.000],
  ["M9", 98.120, 125.000],
  ["M9", 98.120, 131.000],
  ["M9", 106.760, 119.000],
  ["M9", 106.760, 125.000],
  ["M9", 106.760, 131.000],
  ["M9", 98.120, 169.000],
  ["M9", 98.120, 175.000],
  ["M9", 98.120, 181.000],
  ["M9", 106.760, 169.000],
  ["M9", 106.760, 175.000],
  ["M9", 106.760, 181.000],
  ["M9", 98.120, 219.000],
  ["M9", 98.120, 225.000],
  ["M9", 98.120, 231.000],
  ["M9", 106.760, 219.000],
  ["M9", 106.760, 225.000],
  ["M9", 106.760, 231.000],
  ["M9", 98.120, 269.000],
  ["M9", 98.120, 275.000],
  ["M9", 98.120, 281.000],
  ["M9", 106.760, 269.000],
  ["M9", 106.760, 275.000],
  ["M9", 106.760, 281.000],
  ["M9", 124.040, 44.000],
  ["M9", 124.040, 50.000],
  ["M9", 124.040, 56.000],
  ["M9", 132.680, 44.000],
  ["M9", 132.680, 50.000],
  ["M9", 132.680, 56.000],
  ["M9", 124.040, 94.000],
  ["M9", 124.040, 100.000],
  ["M9", 124.040, 106.000],
  ["M9", 132.680, 94.000],
  ["M9", 132.680, 100.000],
  ["M9", 132.680, 106.000],
  ["M9", 124.040, 144.000],
  ["M9", 124.040, 150.000],
  ["M9", 124.040, 156.000],
  ["M9", 132.680, 144.000],
  ["M9", 132.680, 150.000],
  ["M9", 132.680, 156.000],
  ["M9", 124.040, 194.000],
  ["M9", 124.040, 200.000],
  ["M9", 124.040, 206.000],
  ["M9", 132.680, 194.000],
  ["M9", 132.680, 200.000],
  ["M9", 132.680, 206.000],
  ["M9", 124.040, 244.000],
  ["M9", 124.040, 250.000],
  ["M9", 124.040, 256.000],
  ["M9", 132.680, 244.000],
  ["M9", 132.680, 250.000],
  ["M9", 132.680, 256.000],
  ["M9", 124.040, 294.000],
  ["M9", 124.040, 300.000],
  ["M9", 124.040, 306.000],
  ["M9", 132.680, 294.000],
  ["M9", 132.680, 300.000],
  ["M9", 132.680, 306.000],
  ["M9", 149.960, 19.000],
  ["M9", 149.960, 25.000],
  ["M9", 149.960, 31.000],
  ["M9", 149.960, 69.000],
  ["M9", 149.960, 75.000],
  ["M9", 149.960, 81.000],
  ["M9", 149.960, 119.000],
  ["M9", 149.960, 125.000],
  ["M9", 149.960, 131.000],
  ["M9", 149.960, 169.000],
  ["M9", 149.960, 175.000],
  ["M9", 149.960, 181.000],
  ["M9", 149.960, 219.000],
  ["M9", 149.960, 225.000],
  ["M9", 149.960, 231.000],
  ["M9", 149.960, 269.000],
  ["M9", 149.960, 275.000],
  ["M9", 149.960, 281.000],
  ["M9", 167.240, 44.000],
  ["M9", 167.240, 50.000],
  ["M9", 167.240, 56.000],
  ["M9", 175.880, 44.000],
  ["M9", 175.880, 50.000],
  ["M9", 175.880, 56.000],
  ["M9", 167.240, 94.000],
  ["M9", 167.240, 100.000],
  ["M9", 167.240, 106.000],
  ["M9", 175.880, 94.000],
  ["M9", 175.880, 100.000],
  ["M9", 175.880, 106.000],
  ["M9", 167.240, 144.000],
  ["M9", 167.240, 150.000],
  ["M9", 167.240, 156.000],
  ["M9", 175.880, 144.000],
  ["M9", 175.880, 150.000],
  ["M9", 175.880, 156.000],
  ["M9", 167.240, 194.000],
  ["M9", 167.240, 200.000],
  ["M9", 167.240, 206.000],
  ["M9", 175.880, 194.000],
  ["M9", 175.880, 200.000],
  ["M9", 175.880, 206.000],
  ["M9", 167.240, 244.000],
  ["M9", 167.240, 250.000],
  ["M9", 167.240, 256.000],
  ["M9", 175.880, 244.000],
  ["M9", 175.880, 250.000],
  ["M9", 175.880, 256.000],
  ["M9", 167.240, 294.000],
  ["M9", 167.240, 300.000],
  ["M9", 167.240, 306.000],
  ["M9", 175.880, 294.000],
  ["M9", 175.880, 300.000],
  ["M9", 175.880, 306.000],
  ["M9", 193.160, 19.000],
  ["M9", 193.160, 25.000],
  ["M9", 193.160, 31.000],
  ["M9", 201.800, 19.000],
  ["M9", 201.800, 25.000],
  ["M9", 201.800, 31.000],
  ["M9", 193.160, 69.000],
  ["M9", 193.160, 75.000],
  ["M9", 193.160, 81.000],
  ["M9", 201.800, 69.000],
  ["M9", 201.800, 75.000],
  ["M9", 201.800, 81.000],
  ["M9", 193.160, 119.000],
  ["M9", 193.160, 125.000],
  ["M9", 193.160, 131.000],
  ["M9", 201.800, 119.000],
  ["M9", 201.800, 125.000],
  ["M9", 201.800, 131.000],
  ["M9", 193.160, 169.000],
  ["M9", 193.160, 175.000],
  ["M9", 193.160, 181.000],
  ["M9", 201.800, 169.000],
  ["M9", 201.800, 175.000],
  ["M9", 201.800, 181.000],
  ["M9", 193.160, 219.000],
  ["M9", 193.160, 225.000],
  ["M9", 193.160, 231.000],
  ["M9", 201.800, 219.000],
  ["M9", 201.800, 225.000],
  ["M9", 201.800, 231.000],
  ["M9", 193.160, 269.000],
  ["M9", 193.160, 275.000],
  ["M9", 193.160, 281.000],
  ["M9", 201.800, 269.000],
  ["M9", 201.800, 275.000],
  ["M9", 201.800, 281.000],
  ["M9", 219.080, 44.000],
  ["M9", 219.080, 50.000],
  ["M9", 219.080, 56.000],
  ["M9", 227.720, 44.000],
  ["M9", 227.720, 50.000],
  ["M9", 227.720, 56.000],
  ["M9", 219.080, 94.000],
  ["M9", 219.080, 100.000],
  ["M9", 219.080, 106.000],
  ["M9", 227.720, 94.000],
  ["M9", 227.720, 100.000],
  ["M9", 227.720, 106.000],
  ["M9", 219.080, 144.000],
  ["M9", 219.080, 150.000],
  ["M9", 219.080, 156.000],
  ["M9", 227.720, 144.000],
  ["M9", 227.720, 150.000],
  ["M9", 227.720, 156.000],
  ["M9", 219.080, 194.000],
  ["M9", 219.080, 200.000],
  ["M9", 219.080, 206.000],
  ["M9", 227.720, 194.000],
  ["M9", 227.720, 200.000],
  ["M9", 227.720, 206.000],
  ["M9", 219.080, 244.000],
  ["M9", 219.080, 250.000],
  ["M9", 219.080, 256.000],
  ["M9", 227.720, 244.000],
  ["M9", 227.720, 250.000],
  ["M9", 227.720, 256.000],
  ["M9", 219.080, 294.000],
  ["M9", 219.080, 300.000],
  ["M9", 219.080, 306.000],
  ["M9", 227.720, 294.000],
  ["M9", 227.720, 300.000],
  ["M9", 227.720, 306.000],
  ["M9", 245.000, 19.000],
  ["M9", 245.000, 25.000],
  ["M9", 245.000, 31.000],
  ["M9", 253.640, 19.000],
  ["M9", 253.640, 25.000],
  ["M9", 253.640, 31.000],
  ["M9", 245.000, 69.000],
  ["M9", 245.000, 75.000],
  ["M9", 245.000, 81.000],
  ["M9", 253.640, 69.000],
  ["M9", 253.640, 75.000],
  ["M9", 253.640, 81.000],
  ["M9", 245.000, 119.000],
  ["M9", 245.000, 125.000],
  ["M9", 245.000, 131.000],
  ["M9", 253.640, 119.000],
  ["M9", 253.640, 125.000],
  ["M9", 253.640, 131.000],
  ["M9", 245.000, 169.000],
  ["M9", 245.000, 175.000],
  ["M9", 245.000, 181.000],
  ["M9", 253.640, 169.000],
  ["M9", 253.640, 175.000],
  ["M9", 253.640, 181.000],
  ["M9", 245.000, 219.000],
  ["M9", 245.000, 225.000],
  ["M9", 245.000, 231.000],
  ["M9", 253.640, 219.000],
  ["M9", 253.640, 225.000],
  ["M9", 253.640, 231.000],
  ["M9", 245.000, 269.000],
  ["M9", 245.000, 275.000],
  ["M9", 245.000, 281.000],
  ["M9", 253.640, 269.000],
  ["M9", 253.640, 275.000],
  ["M9", 253.640, 281.000],
  ["M9", 270.920, 44.000],
  ["M9", 270.920, 50.000],
  ["M9", 270.920, 56.000],
  ["M9", 279.560, 44.000],
  ["M9", 279.560, 50.000],
  ["M9", 279.560, 56.000],
  ["M9", 270.920, 94.000],
  ["M9", 270.920, 100.000],
  ["M9", 270.920, 106.000],
  ["M9", 279.560, 94.000],
  ["M9", 279.560, 100.000],
  ["M9", 279.560, 106.000],
  ["M9", 270.920, 144.000],
  ["M9", 270.920, 150.000],
  ["M9", 270.920, 156.000],
  ["M9", 279.560, 144.000],
  ["M9", 279.560, 150.000],
  ["M9", 279.560, 156.000],
  ["M9", 270.920, 194.000],
  ["M9", 270.920, 200.000],
  ["M9", 270.920, 206.000],
  ["M9", 279.560, 194.000],
  ["M9", 279.560, 200.000],
  ["M9", 279.560, 206.000],
  ["M9", 270.920, 244.000],
  ["M9", 270.920, 250.000],
  ["M9", 270.920, 256.000],
  ["M9", 279.560, 244.000],
  ["M9", 279.560, 250.000],
  ["M9", 279.560, 256.000],
  ["M9", 270.920, 294.000],
  ["M9", 270.920, 300.000],
  ["M9", 270.920, 306.000],
  ["M9", 279.560, 294.000],
  ["M9", 279.560, 300.000],
  ["M9", 279.560, 306.000],
  ["M9", 296.840, 19.000],
  ["M9", 296.840, 25.000],
  ["M9", 296.840, 31.000],
  ["M9", 305.480, 19.000],
  ["M9", 305.480, 25.000],
  ["M9", 305.480, 31.000],
  ["M9", 296.840, 69.000],
  ["M9", 296.840, 75.000],
  ["M9", 296.840, 81.000],
  ["M9", 305.480, 69.000],
  ["M9", 305.480, 75.000],
  ["M9", 305.480, 81.000],
  ["M9", 296.840, 119.000],
  ["M9", 296.840, 125.000],
  ["M9", 296.840, 131.000],
  ["M9", 305.480, 119.000],
  ["M9", 305.480, 125.000],
  ["M9", 305.480, 131.000],
  ["M9", 296.840, 169.000],
  ["M9", 296.840, 175.000],
  ["M9", 296.840, 181.000],
  ["M9", 305.480, 169.000],
  ["M9", 305.480, 175.000],
  ["M9", 305.480, 181.000],
  ["M9", 296.840, 219.000],
  ["M9", 296.840, 225.000],
  ["M9", 296.840, 231.000],
  ["M9", 305.480, 219.000],
  ["M9", 305.480, 225.000],
  ["M9", 305.480, 231.000],
  ["M9", 296.840, 269.000],
  ["M9", 296.840, 275.000],
  ["M9", 296.840, 281.000],
  ["M9", 305.480, 269.000],
  ["M9", 305.480, 275.000],
  ["M9", 305.480, 281.000],
  ["M9", 322.760, 44.000],
  ["M9", 322.760, 50.000],
  ["M9", 322.760, 56.000],
  ["M9", 331.400, 44.000],
  ["M9", 331.400, 50.000],
  ["M9", 331.400, 56.000],
  ["M9", 322.760, 94.000],
  ["M9", 322.760, 100.000],
  ["M9", 322.760, 106.000],
  ["M9", 331.400, 94.000],
  ["M9", 331.400, 100.000],
  ["M9", 331.400, 106.000],
  ["M9", 322.760, 144.000],
  ["M9", 322.760, 150.000],
  ["M9", 322.760, 156.000],
  ["M9", 331.400, 144.000],
  ["M9", 331.400, 150.000],
  ["M9", 331.400, 156.000],
  ["M9", 322.760, 194.000],
  ["M9", 322.760, 200.000],
  ["M9", 322.760, 206.000],
  ["M9", 331.400, 194.000],
  ["M9", 331.400, 200.000],
  ["M9", 331.400, 206.000],
  ["M9", 322.760, 244.000],
  ["M9", 322.760, 250.000],
  ["M9", 322.760, 256.000],
  ["M9", 331.400, 244.000],
  ["M9", 331.400, 250.000],
  ["M9", 331.400, 256.000],
  ["M9", 322.760, 294.000],
  ["M9", 322.760, 300.000],
  ["M9", 322.760, 306.000],
  ["M9", 331.400, 294.000],
  ["M9", 331.400, 300.000],
  ["M9", 331.400, 306.000],
  ["M9", 348.680, 19.000],
  ["M9", 348.680, 25.000],
  ["M9", 348.680, 31.000],
  ["M9", 357.320, 19.000],
  ["M9", 357.320, 25.000],
  ["M9", 357.320, 31.000],
  ["M9", 348.680, 69.000],
  ["M9", 348.680, 75.000],
  ["M9", 348.680, 81.000],
  ["M9", 357.320, 69.000],
  ["M9", 357.320, 75.000],
  ["M9", 357.320, 81.000],
  ["M9", 348.680, 119.000],
  ["M9", 348.680, 125.000],
  ["M9", 348.680, 131.000],
  ["M9", 357.320, 119.000],
  ["M9", 357.320, 125.000],
  ["M9", 357.320, 131.000],
  ["M9", 348.680, 169.000],
  ["M9", 348.680, 175.000],
  ["M9", 348.680, 181.000],
  ["M9", 357.320, 169.000],
  ["M9", 357.320, 175.000],
  ["M9", 357.320, 181.000],
  ["M9", 348.680, 219.000],
  ["M9", 348.680, 225.000],
  ["M9", 348.680, 231.000],
  ["M9", 357.320, 219.000],
  ["M9", 357.320, 225.000],
  ["M9", 357.320, 231.000],
  ["M9", 348.680, 269.000],
  ["M9", 348.680, 275.000],
  ["M9", 348.680, 281.000],
  ["M9", 357.320, 269.000],
  ["M9", 357.320, 275.000],
  ["M9", 357.320, 281.000],
  ["M9", 391.880, 29.000],
  ["M9", 391.880, 35.000],
  ["M9", 391.880, 41.000],
  ["M9", 400.520, 29.000],
  ["M9", 400.520, 35.000],
  ["M9", 400.520, 41.000],
  ["M9", 391.880, 64.000],
  ["M9", 391.880, 70.000],
  ["M9", 391.880, 76.000],
  ["M9", 400.520, 64.000],
  ["M9", 400.520, 70.000],
  ["M9", 400.520, 76.000],
  ["M9", 391.880, 99.000],
  ["M9", 391.880, 105.000],
  ["M9", 391.880, 111.000],
  ["M9", 400.520, 99.000],
  ["M9", 400.520, 105.000],
  ["M9", 400.520, 111.000],
  ["M9", 391.880, 134.000],
  ["M9", 391.880, 140.000],
  ["M9", 391.880, 146.000],
  ["M9", 400.520, 134.000],
  ["M9", 400.520, 140.000],
  ["M9", 400.520, 146.000],
  ["M9", 391.880, 169.000],
  ["M9", 391.880, 175.000],
  ["M9", 391.880, 181.000],
  ["M9", 400.520, 169.000],
  ["M9", 400.520, 175.000],
  ["M9", 400.520, 181.000],
  ["M9", 391.880, 204.000],
  ["M9", 391.880, 210.000],
  ["M9", 391.880, 216.000],
  ["M9", 400.520, 204.000],
  ["M9", 400.520, 210.000],
  ["M9", 400.520, 216.000],
  ["M9", 391.880, 239.000],
  ["M9", 391.880, 245.000],
  ["M9", 391.880, 251.000],
  ["M9", 400.520, 239.000],
  ["M9", 400.520, 245.000],
  ["M9", 400.520, 251.000],
  ["M9", 391.880, 274.000],
  ["M9", 391.880, 280.000],
  ["M9", 391.880, 286.000],
  ["M9", 400.520, 274.000],
  ["M9", 400.520, 280.000],
  ["M9", 400.520, 286.000],
  ["M9", 417.800, 11.500],
  ["M9", 417.800, 17.500],
  ["M9", 417.800, 23.500],
  ["M9", 426.440, 11.500],
  ["M9", 426.440, 17.500],
  ["M9", 426.440, 23.500],
  ["M9", 417.800, 46.500],
  ["M9", 417.800, 52.500],
  ["M9", 417.800, 58.500],
  ["M9", 426.440, 46.500],
  ["M9", 426.440, 52.500],
  ["M9", 426.440, 58.500],
  ["M9", 417.800, 81.500],
  ["M9", 417.800, 87.500],
  ["M9", 417.800, 93.500],
  ["M9", 426.440, 81.500],
  ["M9", 426.440, 87.500],
  ["M9", 426.440, 93.500],
  ["M9", 417.800, 116.500],
  ["M9", 417.800, 122.500],
  ["M9", 417.800, 128.500],
  ["M9", 426.440, 116.500],
  ["M9", 426.440, 122.500],
  ["M9", 426.440, 128.500],
  ["M9", 417.800, 151.500],
  ["M9", 417.800, 157.500],
  ["M9", 417.800, 163.500],
  ["M9", 426.440, 151.500],
  ["M9", 426.440, 157.500],
  ["M9", 426.440, 163.500],
  ["M9", 417.800, 186.500],
  ["M9", 417.800, 192.500],
  ["M9", 417.800, 198.500],
  ["M9", 426.440, 186.500],
  ["M9", 426.440, 192.500],
  ["M9", 426.440, 198.500],
  ["M9", 417.800, 221.500],
  ["M9", 417.800, 227.500],
  ["M9", 417.800, 233.500],
  ["M9", 426.440, 221.500],
  ["M9", 426.440, 227.500],
  ["M9", 426.440, 233.500],
  ["M9", 417.800, 256.500],
  ["M9", 417.800, 262.500],
  ["M9", 417.800, 268.500],
  ["M9", 426.440, 256.500],
  ["M9", 426.440, 262.500],
  ["M9", 426.440, 268.500],
  ["M9", 417.800, 291.500],
  ["M9", 417.800, 297.500],
  ["M9", 417.800, 303.500],
  ["M9", 426.440, 291.500],
  ["M9", 426.440, 297.500],
  ["M9", 426.440, 303.500],
  ["M9", 443.720, 29.000],
  ["M9", 443.720, 35.000],
  ["M9", 443.720, 41.000],
  ["M9", 452.360, 29.000],
  ["M9", 452.360, 35.000],
  ["M9", 452.360, 41.000],
  ["M9", 443.720, 64.000],
  ["M9", 443.720, 70.000],
  ["M9", 443.720, 76.000],
  ["M9", 452.360, 64.000],
  ["M9", 452.360, 70.000],
  ["M9", 452.360, 76.000],
  ["M9", 443.720, 99.000],
  ["M9", 443.720, 105.000],
  ["M9", 443.720, 111.000],
  ["M9", 452.360, 99.000],
  ["M9", 452.360, 105.000],
  ["M9", 452.360, 111.000],
  ["M9", 443.720, 134.000],
  ["M9", 443.720, 140.000],
  ["M9", 443.720, 146.000],
  ["M9", 452.360, 134.000],
  ["M9", 452.360, 140.000],
  ["M9", 452.360, 146.000],
  ["M9", 443.720, 169.000],
  ["M9", 443.720, 175.000],
  ["M9", 443.720, 181.000],
  ["M9", 452.360, 169.000],
  ["M9", 452.360, 175.000],
  ["M9", 452.360, 181.000],
  ["M9", 443.720, 204.000],
  ["M9", 443.720, 210.000],
  ["M9", 443.720, 216.000],
  ["M9", 452.360, 204.000],
  ["M9", 452.360, 210.000],
  ["M9", 452.360, 216.000],
  ["M9", 443.720, 239.000],
  ["M9", 443.720, 245.000],
  ["M9", 443.720, 251.000],
  ["M9", 452.360, 239.000],
  ["M9", 452.360, 245.000],
  ["M9", 452.360, 251.000],
  ["M9", 443.720, 274.000],
  ["M9", 443.720, 280.000],
  ["M9", 443.720, 286.000],
  ["M9", 452.360, 274.000],
  ["M9", 452.360, 280.000],
  ["M9", 452.360, 286.000]
]
