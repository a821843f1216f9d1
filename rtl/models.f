rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_32x46.v
rtl/models/fakeram7_128x64.v
rtl/models/fakeram7_256x32.v
