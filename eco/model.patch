--- a/model/decode.py
+++ b/model/decode.py
@@ -24,6 +24,7 @@
 I2OF5_BY_PATTERN = {int(p, 2): d for d, p in enumerate(symbols.I2OF5)}
 
 MAX_CHARS = 30
+GS = '\x1d'
 
 
 # Module count boundaries in eighths of a module: a distance of x modules counts as m when
@@ -178,15 +179,18 @@
     return CODE128_BY_SIGNATURE.get(signature)
 
 
-def code128_interpret(value, code_set, shift):
-    """Returns (characters, new code set, new shift) for a data value, or None when not allowed."""
+def code128_interpret(value, code_set, shift, first=False):
+    """Returns (characters, new code set, new shift) for a data value. first: the value right after the
+    start character."""
+    if value == 102:
+        return ('' if first else GS), code_set, False
     current = code_set
     if shift:
         current = 1 - code_set
     if current == 2:
         if value < 100:
             return '%02d' % value, code_set, False
-        return '', {100: 1, 101: 0, 102: code_set}[value], False
+        return '', {100: 1, 101: 0}[value], False
     if value < 96:
         if current == 1 or value < 64:
             return chr(value + 32), code_set, False
@@ -228,7 +232,7 @@
         else:
             if last is not None:
                 check = (check + count * last) % 103
-                chars, code_set, shift = code128_interpret(last, code_set, shift)
+                chars, code_set, shift = code128_interpret(last, code_set, shift, first=count == 1)
                 if len(text) + len(chars) > MAX_CHARS:
                     active = False
                     continue
--- a/model/symbols.py
+++ b/model/symbols.py
@@ -98,11 +98,16 @@
     return [104] + [ord(c) - 32 for c in text]
 
 
+def code128_check(values):
+    """Check value of the symbol values, start first."""
+    return (values[0] + sum(i * v for i, v in enumerate(values[1:], 1))) % 103
+
+
 def encode_code128(text, bad_check=False, values=None):
     """Returns (widths, text). values may give the symbol values (start first) directly."""
     if values is None:
         values = code128_values(text)
-    check = (values[0] + sum(i * v for i, v in enumerate(values[1:], 1))) % 103
+    check = code128_check(values)
     if bad_check:
         check = _wrong(check, 103)
     widths = []
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,7 +6,7 @@
 
 import numpy as np
 
-from model import bcr_model, render, symbols, vote
+from model import bcr_model, decode, render, symbols, vote
 from model.vote import packets
 
 ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
@@ -25,6 +25,37 @@
 RATIO = 3.0
 
 
+# Code 128 function values by code set (A, B, C), for the README
+CODE128_FUNCTIONS = [
+    {96: 'FNC3', 97: 'FNC2', 98: 'SHIFT', 99: 'CODE C', 100: 'CODE B', 101: 'FNC4'},
+    {96: 'FNC3', 97: 'FNC2', 98: 'SHIFT', 99: 'CODE C', 100: 'FNC4', 101: 'CODE A'},
+    {100: 'CODE B', 101: 'CODE A'}]
+
+
+def spelled(values):
+    """Code 128 symbol values in words: the start, digit pairs and characters, functions by name and the
+    check value."""
+    words = ['START ' + 'ABC'[values[0] - 103]]
+    code_set, shift = values[0] - 103, False
+    for position, value in enumerate(values[1:], 1):
+        current = 1 - code_set if shift else code_set
+        chars, code_set, shift = decode.code128_interpret(value, code_set, shift, first=position == 1)
+        if value == 102:
+            words.append('FNC1')
+        elif not chars:
+            words.append(CODE128_FUNCTIONS[current][value])
+        elif chars.isprintable():
+            words.append(chars)
+        else:
+            words.append('0x%02X' % ord(chars))
+    return '%s (check %d)' % (' '.join(words), symbols.code128_check(values))
+
+
+def shown(text):
+    """Text for the README: GS as <GS>."""
+    return text.replace(decode.GS, '<GS>')
+
+
 def place(angle, pitch, modules, largest):
     """Module width (pixels) at which a symbol of modules with QUIET-module quiet zones fits on the
     central seven lines, at most largest. Fails below SMALLEST_MODULE."""
@@ -51,16 +82,22 @@
                            'overflow': sum(1 for line in lines if line['overflow'])})
 
     def symbol(self, symbology, data, angle, pitch=PITCH, bad_check=False, reverse=False, ratio=RATIO,
-               largest=2.0, **extra):
-        widths, text = symbols.encode(symbology, data, bad_check=bad_check, ratio=ratio)
+               largest=2.0, values=None, **extra):
+        """values: Code 128 symbol values (start first) instead of data."""
+        if values is None:
+            widths, text = symbols.encode(symbology, data, bad_check=bad_check, ratio=ratio)
+            content = '%s "%s"' % (symbols.NAMES[symbology], text)
+        else:
+            widths, _ = symbols.encode_code128('', bad_check=bad_check, values=values)
+            content = 'Code 128 %s' % spelled(values)
         module = place(angle, pitch, sum(widths), largest)
         blur = round(self.rng.uniform(0.4, 0.6), 2)
         noise = round(self.rng.uniform(2.0, 3.0), 2)
         pixels, module = render.render(widths, angle, pitch, self.rng, module=module, reverse=reverse,
                                        blur=blur, noise=noise, **extra)
-        note = '%s "%s"%s, angle %d, module %.2f px, blur %.2f, noise %.2f%s' % (
-            symbols.NAMES[symbology], text, ' (wrong check digit)' if bad_check else '', angle, module, blur,
-            noise, ', reversed' if reverse else '')
+        note = '%s%s, angle %d, module %.2f px, blur %.2f, noise %.2f%s' % (
+            content, ' (wrong check digit)' if bad_check else '', angle, module, blur, noise,
+            ', reversed' if reverse else '')
         if symbology in (symbols.CODE39_ID, symbols.I2OF5_ID):
             note += ', ratio %.1f' % ratio
         if pitch != PITCH:
@@ -100,7 +137,7 @@
                     % (self.seed, PITCH, QUIET))
             rows = [('Tile', 'Content', 'Lines read', 'Most records', 'Overflow lines', 'Results')]
             for tag, tile in enumerate(self.tiles):
-                texts = ', '.join('%s "%s" lines 0x%04X' % (symbols.NAMES[r['symbology']], r['text'],
+                texts = ', '.join('%s "%s" lines 0x%04X' % (symbols.NAMES[r['symbology']], shown(r['text']),
                                                            r['line_mask']) for r in tile['results'])
                 rows.append((str(tag), tile['note'], str(tile['read']), str(tile['records']),
                              str(tile['overflow']), texts or 'none'))
@@ -328,8 +365,30 @@
     return case
 
 
+def fnc1():
+    case = CaseSet('fnc1', 111, 'Code 128 symbols with FNC1 (value 102) in code sets A, B and C and after SHIFT. '
+                   'An FNC1 right after the start character gives no character, and every later FNC1 gives GS '
+                   '(0x1D, shown as <GS>). Tiles 0 and 1 hold a symbol whose check value is 102, which must '
+                   'not add a GS, read in both directions. Tile 5 is at the worst orientation of the memory '
+                   'path, where three values fit between start and check. Near the diagonals a tile holds at '
+                   'most five, so longer GS1 labels such as an SSCC (eleven values) and the 30-character limit '
+                   'are covered by the unit tests of the model instead.')
+    choices = [([105, 102, 20, 89], 128, False, '2089'),
+               ([105, 102, 20, 89], 640, True, '2089'),
+               ([105, 10, 12, 102, 20, 89], 384, True, '1012' + decode.GS + '2089'),
+               ([105, 102, 10, 100, 33, 102], 896, False, '10A' + decode.GS),
+               ([104, 102, 65, 98, 102, 66], 128, True, 'a' + decode.GS + 'b'),
+               ([103, 33, 102, 34], WORST_ANGLE, False, 'A' + decode.GS + 'B')]
+    for i, (values, angle, reverse, text) in enumerate(choices):
+        pitch = WORST_PITCH if angle == WORST_ANGLE else PITCH
+        tile = case.symbol(symbols.CODE128_ID, None, angle, pitch=pitch, reverse=reverse, values=values)
+        check([r['text'] for r in tile['results']] == [text],
+              'fnc1 tile %d needs one result "%s"' % (i, shown(text)))
+    return case
+
+
 SETS = (workload, symbologies, orientations, overflow, same_string, two_lines, late_third, dark_border, start_quiet,
-        end_quiet, bad_start, word_boundary)
+        end_quiet, bad_start, word_boundary, fnc1)
 
 
 # Read rate: one symbol of each symbology at 1.5 to 1.6 px a module, at every angle where it fits
--- a/tests/model/test_decode.py
+++ b/tests/model/test_decode.py
@@ -3,7 +3,7 @@
 import numpy as np
 import pytest
 
-from model import bcr_model, decode, gen_cases, render, symbols
+from model import bcr_model, decode, gen_cases, render, symbols, vote
 
 CASES = [
     (symbols.EAN13, '590123412345', '5901234123457'),
@@ -71,10 +71,78 @@
 
 
 def test_code128_code_sets():
-    # start A, control character, CODE B, lower case, CODE C, digit pairs, FNC1 ignored
+    # start A, control character, CODE B, lower case, CODE C, digit pairs, FNC1 as GS
     values = [103, 33, 65, 100, 72, 99, 12, 34, 102]
     widths, _ = symbols.encode_code128('', values=values)
-    assert decode.decode_line(records(widths), 0) == [{'symbology': symbols.CODE128_ID, 'text': 'A\x01h1234'}]
+    assert decode.decode_line(records(widths), 0) == [{'symbology': symbols.CODE128_ID, 'text': 'A\x01h1234\x1d'}]
+
+
+def code128_read(values, direction=0):
+    widths, _ = symbols.encode_code128('', values=values)
+    line = records(widths)
+    if direction:
+        line = line[::-1]
+    return [c['text'] for c in decode.decode_line(line, direction)]
+
+
+# (01)09506000134352 (17)261231 (10)1234
+GTIN_DATE_LOT = [1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34]
+
+
+@pytest.mark.parametrize('direction', [0, 1])
+def test_fnc1_thirty_digits(direction):
+    # no separator: the release 1.1 string, exactly 30 characters
+    assert code128_read([105, 102] + GTIN_DATE_LOT, direction) == ['010950600013435217261231101234']
+
+
+@pytest.mark.parametrize('direction', [0, 1])
+def test_fnc1_separator_over_limit(direction):
+    # (01)09506000134352 (10)1234 GS (17)261231: 31 characters, read as 30 digits by release 1.1
+    values = [105, 102, 1, 9, 50, 60, 0, 13, 43, 52, 10, 12, 34, 102, 17, 26, 12, 31]
+    assert code128_read(values, direction) == []
+    assert code128_read(values[:13] + values[14:], direction) == ['010950600013435210123417261231']
+
+
+def test_fnc1_separator_at_limit():
+    # 28 digits, GS and A make 30 characters; one more is rejected
+    pairs = [10, 12, 34, 56, 78, 90, 12, 34, 56, 78, 90, 12, 34, 56]
+    digits = ''.join('%02d' % pair for pair in pairs)
+    assert code128_read([105, 102] + pairs + [102, 100, 33]) == [digits + decode.GS + 'A']
+    assert code128_read([105, 102] + pairs + [102, 100, 33, 34]) == []
+
+
+@pytest.mark.parametrize('direction', [0, 1])
+def test_fnc1_check_value_102(direction):
+    # SSCC (00)006141410000001842: the check value is 102 and adds nothing
+    values = [105, 102, 0, 0, 61, 41, 41, 0, 0, 0, 18, 42]
+    assert symbols.code128_check(values) == 102
+    assert code128_read(values, direction) == ['00006141410000001842']
+
+
+@pytest.mark.parametrize('values, text', [
+    ([105, 10, 12, 102, 20, 89], '1012\x1d2089'),
+    ([105, 102, 10, 100, 33, 102, 17, 23], '10A\x1d17'),
+    ([104, 102, 33, 102, 34], 'A\x1dB'),
+    ([103, 102, 33, 102, 34], 'A\x1dB'),
+    ([104, 102, 65, 98, 102, 66], 'a\x1db'),
+    ([103, 33, 98, 102, 66], 'A\x1d\x02'),
+    ([104, 102, 102, 33], '\x1dA'),
+    ([103, 102, 33], 'A'),
+])
+def test_fnc1_separator(values, text):
+    # code sets C, B and A; after SHIFT, which the FNC1 uses up; a second FNC1 right after the first
+    assert code128_read(values) == [text]
+
+
+def test_fnc1_vote_and_packet():
+    # the same digits with and without GS are two strings
+    separated = {'symbology': symbols.CODE128_ID, 'text': '12\x1d34'}
+    plain = {'symbology': symbols.CODE128_ID, 'text': '1234'}
+    results = vote.vote_tile([[separated, plain]] * 3 + [[]] * 12)
+    assert [r['text'] for r in results] == ['12\x1d34', '1234']
+    words = vote.packets(results[:1], 0)[0]
+    assert words[0] >> 19 & 31 == 5
+    assert words[1:] == [0x34331D3231, 0, 0, 0]
 
 
 def test_empty_and_noise():
