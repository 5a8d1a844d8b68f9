# base content of the release 2.0 routed DEF (SHA-256 9f904416ffb8c17e45adbba93eb555836f78716a1472b4681f094f48c4e13e9c),
# written by python3 scripts/base_digest.py build/flow/route/peterhead_dpd.def at commit 61de8c1
4103b9eef36b593dfa87f53c8cb4e46ad709878f66a669c1b4ccaa7dcc2e355a 106498 components
