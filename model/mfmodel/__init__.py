from . import exact, fixed, fft, split
