# Reference model

The model, its unit tests and the vector generator need Python 3 and nothing else.

```sh
python3 model/test_model.py        # unit tests
python3 model/gen_cases.py         # rewrites tests/cases/taps8 and tests/cases/taps4
python3 model/gen_cases.py --taps 16 --taps 4
python3 model/check_cases.py       # replays every case folder from its files
```

`gen_cases.py` is deterministic, so a rerun reproduces the committed cases bit for bit.
`check_cases.py` exits with status 1 on any mismatch, missing file or unparsed line, and it
fails on `tests/cases/bad/taps8/extremes_m1`, a copy of a case with one expected symbol changed:

```sh
python3 model/check_cases.py tests/cases/bad/taps8/extremes_m1
```

## Case files

A case folder holds six files of hex lines. The first line is a comment and the second the
number of entries, and every line of one file has the same number of digits. The register writes
of `regs.hex` go in before the stream, and stream edge 0 is the edge that samples the first line
of `stim.hex`.

| file | digits | one line for each | bits |
|---|---|---|---|
| `regs.hex` | 16 | register write | 43:32 address, 31:0 data |
| `stim.hex` | 20 | stream edge | 0 `rx_valid`, 10:1 `rx0_i`, 20:11 `rx0_q`, 30:21 `rx1_i`, 40:31 `rx1_q`, 41 `frm_in`, 42 `rpt_in_valid`, 43 `rpt_in_first`, 47:44 `rpt_in_pos`, 79:48 `rpt_in_data` |
| `sym.hex` | 16 | symbol on the outputs | 11:0 `sym_i`, 23:12 `sym_q`, 29:24 `sym_dec_i`, 35:30 `sym_dec_q`, 63:36 stream edge |
| `rpt.hex` | 24 | transfer driven on `rpt_out_*` | 31:0 data, 35:32 position, 36 first, 95:64 stream edge |
| `frm.hex` | 16 | rise of `frm_out` | 0 set, 63:32 stream edge |
| `final.hex` | 16 | register read after the stream | 43:32 address, 31:0 value |

The activation case runs with `ACT_DELAY` at 63, the top of its range, so that a strobe can come
while the activation of the one before it is still pending. Its last part drives strobes 64 to 67
edges apart, first with a symbol every fourth edge and then without symbols, and `gen_cases.py`
stops unless each of those strobes made exactly one activation and each such activation sent its
report.
