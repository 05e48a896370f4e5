Release 1.2: the reference model takes an uncorrectable stored word as an erasure

A read whose syndrome is neither zero, a data bit's column nor a single check
bit adds zero old LLRs, so the combined word is the new LLRs alone, saturated
and masked, and it is written back through the new codebook with fresh check
bits. ECC_UNCORRECTABLE is still set. New tests: the erased word and its
scrubbed write-back, all 741 double errors, all 9139 three-bit errors against
the syndrome table (aliases of a single error corrected, not erased), check-bit
faults alone, lane masking in short and partial words, first and last word, a
padding word of an early close, new data over a faulty word, and unchanged
table state and reference counts. flip_bits spoils the next read only, since
the write-back replaces the word: it is the bench's one-shot fault. The case
generator is unchanged, and its cases come out byte for byte as in release 1.1,
since none of them holds a faulty word.

--- a/model/galax_harq_model.py
+++ b/model/galax_harq_model.py
@@ -342,6 +342,8 @@
         return self.banks.get((bank, row))
 
     def flip_bits(self, bank, row, mask):
+        """Invert stored bits. The next read of the word sees them, and its write-back replaces the
+        word, so this is also the bench's one-shot fault on the first read of a row."""
         self.banks[(bank, row)] ^= mask
 
     # Ingress
@@ -384,7 +386,7 @@
         valid_lanes = min(LANES, header.length - LANES * word)
         bank, row = self.address(codeblock.base, word)
 
-        # Add the stored soft bits
+        # Add the stored soft bits; an uncorrectable word is an erasure (release 1.2) and adds zero
         if header.new_data:
             old = [0] * LANES
         else:
@@ -393,7 +395,10 @@
                 self.error |= 1 << ERR_ECC_CORRECTED
             elif outcome == "uncorrectable":
                 self.error |= 1 << ERR_ECC_UNCORRECTABLE
-            old = decompress_word(data, self.codebooks[codeblock.old_codebook])
+            if outcome == "uncorrectable":
+                old = [0] * LANES
+            else:
+                old = decompress_word(data, self.codebooks[codeblock.old_codebook])
         combined = []
         for lane in range(LANES):
             if lane < valid_lanes:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -247,6 +247,216 @@
     egress = send(model, 1, 32, 0)
     assert model.error == (1 << harq.ERR_ECC_CORRECTED) | (1 << harq.ERR_ECC_UNCORRECTABLE)
     assert egress[0].llrs == [3] * 16
+    assert egress[1].llrs == [0] * 16
+
+
+# Erasure of uncorrectable words (release 1.2)
+
+NEW_LLRS = [-32, 31, -31, 30, 7, -7, 0, 1, -1, 19, -20, 12, -12, 3, -3, 25]
+
+
+def classify(syndrome):
+    """The specification's syndrome table, written out apart from the model's decoder."""
+    if syndrome == 0:
+        return "clean"
+    if syndrome in harq.HSIAO_COLUMNS or bin(syndrome).count("1") == 1:
+        return "corrected"
+    return "uncorrectable"
+
+
+def syndrome_of(mask):
+    syndrome = (mask >> 32) & 0x7F
+    for bit in range(32):
+        if (mask >> bit) & 1:
+            syndrome ^= harq.HSIAO_COLUMNS[bit]
+    return syndrome
+
+
+def stored_one_word(magnitude=40, llrs=None):
+    """A model with ID 1 holding one stored word at bank 0, row 0, and ERROR clear."""
+    model = loaded_model()
+    allocate(model, 1, 0, 1)
+    send(model, 1, 16, 1, magnitude=magnitude, llrs=lambda word: llrs or [9, -9, 4, -4] * 4)
+    model.ring_write(harq.ADDR_ERROR, 0x3FF)
+    return model
+
+
+def combined(old, new, length=16):
+    return [harq.saturate(old[lane] + new[lane]) if lane < length else 0 for lane in range(16)]
+
+
+def test_uncorrectable_word_is_erased_and_scrubbed():
+    print("erasing word 1 of a two-word codeblock")
+    model = loaded_model()
+    allocate(model, 1, 0, 1)
+    send(model, 1, 32, 1, magnitude=40, llrs=lambda word: [7, -7, 20, -20] * 4)
+    old_codebook = model.codebooks[model.table[1].codebook]
+    stored = [model.stored_word(bank, 0) for bank in range(2)]
+    model.ring_write(harq.ADDR_ERROR, 0x3FF)
+
+    model.flip_bits(1, 0, (1 << 3) | (1 << 20))
+    egress = send(model, 1, 32, 0, magnitude=8, llrs=lambda word: NEW_LLRS)
+    new_codebook = model.codebooks[model.table[1].codebook]
+
+    # Word 0 combines as before, word 1 is the new LLRs alone, saturated
+    assert egress[0].llrs == combined(harq.decompress_word(stored[0] & 0xFFFFFFFF, old_codebook), NEW_LLRS)
+    assert egress[1].llrs == [harq.saturate(llr) for llr in NEW_LLRS]
+    assert egress[1].llrs[0] == -31
+    assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE
+
+    # Release 1.1 would have added the uncorrected indices
+    faulty = (stored[1] ^ (1 << 3) ^ (1 << 20)) & 0xFFFFFFFF
+    assert egress[1].llrs != combined(harq.decompress_word(faulty, old_codebook), NEW_LLRS)
+
+    # Written back through the new codebook with fresh check bits, which scrubs the word
+    written = model.stored_word(1, 0)
+    assert written == harq.hsiao_encode(harq.compress_word(egress[1].llrs, new_codebook))
+    assert harq.hsiao_decode(written)[1] == "clean"
+    model.ring_write(harq.ADDR_ERROR, 0x3FF)
+    back = send(model, 1, 32, 0, magnitude=0)
+    assert model.error == 0
+    assert back[1].llrs == harq.decompress_word(written & 0xFFFFFFFF, new_codebook)
+
+
+def test_every_double_error_is_erased():
+    print("erasing all 741 double errors of one word")
+    model = stored_one_word()
+    for first, second in itertools.combinations(range(39), 2):
+        llrs = [((first + 3 * lane + second) % 63) - 31 for lane in range(16)]
+        model.flip_bits(0, 0, (1 << first) | (1 << second))
+        egress = send(model, 1, 16, 0, magnitude=0, llrs=lambda word: llrs)
+        assert egress[0].llrs == llrs, (first, second)
+        assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE, (first, second)
+        assert harq.hsiao_decode(model.stored_word(0, 0))[1] == "clean"
+        model.ring_write(harq.ADDR_ERROR, 0x3FF)
+
+
+def test_three_bit_errors_follow_the_syndrome_table():
+    print("checking all 9139 three-bit errors: aliases of a single error are corrected, the rest erased")
+    model = stored_one_word()
+    outcomes = {"corrected": 0, "uncorrectable": 0}
+    for bits in itertools.combinations(range(39), 3):
+        mask = sum(1 << bit for bit in bits)
+        stored = model.stored_word(0, 0)
+        codebook = model.codebooks[model.table[1].codebook]
+        model.flip_bits(0, 0, mask)
+        egress = send(model, 1, 16, 0, magnitude=0, llrs=lambda word: NEW_LLRS)
+        syndrome = syndrome_of(mask)
+        outcome = classify(syndrome)
+        outcomes[outcome] += 1
+        if outcome == "corrected":
+            # corrected at the wrong bit (or taken as a check bit) and added, not erased
+            data = (stored ^ mask) & 0xFFFFFFFF
+            if syndrome in harq.HSIAO_COLUMNS:
+                data ^= 1 << harq.HSIAO_COLUMNS.index(syndrome)
+            assert egress[0].llrs == combined(harq.decompress_word(data, codebook), NEW_LLRS), bits
+            assert model.error == 1 << harq.ERR_ECC_CORRECTED, bits
+        else:
+            assert egress[0].llrs == [harq.saturate(llr) for llr in NEW_LLRS], bits
+            assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE, bits
+        model.ring_write(harq.ADDR_ERROR, 0x3FF)
+    print(outcomes)
+    assert outcomes["corrected"] > 0 and outcomes["uncorrectable"] > 0
+
+
+def test_three_bit_error_on_a_data_column_is_miscorrected():
+    # Data bits 0 and 1 (columns 7 and 11) and check bit 4 give syndrome 28, the column of data bit 9
+    model = stored_one_word()
+    stored = model.stored_word(0, 0)
+    codebook = model.codebooks[model.table[1].codebook]
+    mask = (1 << 0) | (1 << 1) | (1 << 36)
+    assert syndrome_of(mask) == 28 == harq.HSIAO_COLUMNS[9]
+    model.flip_bits(0, 0, mask)
+    egress = send(model, 1, 16, 0, magnitude=0, llrs=lambda word: NEW_LLRS)
+    wrong = (stored ^ 0b11 ^ (1 << 9)) & 0xFFFFFFFF
+    assert egress[0].llrs == combined(harq.decompress_word(wrong, codebook), NEW_LLRS)
+    assert model.error == 1 << harq.ERR_ECC_CORRECTED
+
+
+def test_check_bit_faults():
+    print("one check bit is corrected, two erase a word whose data is intact")
+    for bit in range(32, 39):
+        model = stored_one_word()
+        stored = model.stored_word(0, 0)
+        codebook = model.codebooks[model.table[1].codebook]
+        model.flip_bits(0, 0, 1 << bit)
+        egress = send(model, 1, 16, 0, magnitude=0, llrs=lambda word: NEW_LLRS)
+        assert egress[0].llrs == combined(harq.decompress_word(stored & 0xFFFFFFFF, codebook), NEW_LLRS)
+        assert model.error == 1 << harq.ERR_ECC_CORRECTED
+
+    for first, second in itertools.combinations(range(32, 39), 2):
+        model = stored_one_word()
+        model.flip_bits(0, 0, (1 << first) | (1 << second))
+        egress = send(model, 1, 16, 0, magnitude=0, llrs=lambda word: NEW_LLRS)
+        assert egress[0].llrs == [harq.saturate(llr) for llr in NEW_LLRS]
+        assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE
+
+
+@pytest.mark.parametrize("length, word", [(5, 0), (19, 1), (16 * 17 - 3, 16), (256, 0), (256, 15)])
+def test_erasure_keeps_lane_masking(length, word):
+    # A codeblock shorter than one word, the partial last word, and the first and last word
+    model = loaded_model()
+    allocate(model, 2, 40, 2)
+    send(model, 2, length, 1, magnitude=30, llrs=lambda k: [11, -11] * 8)
+    words = (length + 15) // 16
+    row = 40 + word // 16
+    model.ring_write(harq.ADDR_ERROR, 0x3FF)
+    model.flip_bits(word % 16, row, (1 << 7) | (1 << 33))
+    egress = send(model, 2, length, 0, magnitude=5, llrs=lambda k: NEW_LLRS)
+    valid = min(16, length - 16 * word)
+    assert egress[word].llrs == [harq.saturate(NEW_LLRS[lane]) if lane < valid else 0 for lane in range(16)]
+    assert (egress[word].sop, egress[word].eop) == (int(word == 0), int(word == words - 1))
+    others = [egress[k].llrs for k in range(words) if k != word]
+    assert all(llrs != [harq.saturate(llr) for llr in NEW_LLRS] for llrs in others)
+    assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE
+
+
+def test_new_data_over_faulty_word_reads_nothing():
+    model = stored_one_word()
+    model.flip_bits(0, 0, 0b11)
+    egress = send(model, 1, 16, 1, magnitude=0, llrs=lambda word: NEW_LLRS)
+    assert egress[0].llrs == [harq.saturate(llr) for llr in NEW_LLRS]
+    assert model.error == 0
+    assert harq.hsiao_decode(model.stored_word(0, 0))[1] == "clean"
+
+
+def test_padding_word_over_uncorrectable_word_is_zero():
+    model = loaded_model()
+    allocate(model, 1, 0, 1)
+    allocate(model, 2, 1, 1)
+    send(model, 1, 64, 1, magnitude=30, llrs=lambda word: [13] * 16)
+    model.ring_write(harq.ADDR_ERROR, 0x3FF)
+    model.flip_bits(3, 0, (1 << 30) | (1 << 31))
+    egress = send(model, 1, 64, 0, magnitude=30, llrs=lambda word: [1] * 16, beats=2)
+    egress += send(model, 2, 16, 1, llrs=lambda word: [2] * 16)
+    assert [word.codeblock_id for word in egress] == [1, 1, 1, 1, 2]
+    assert egress[3].llrs == [0] * 16
+    assert egress[2].llrs != [0] * 16
+    assert model.error == 1 << harq.ERR_ECC_UNCORRECTABLE
+
+
+def test_erasure_changes_no_table_state():
+    print("stored magnitude, codebook select and reference counts as without the fault")
+    models = []
+    for faulty in (False, True):
+        model = loaded_model()
+        allocate(model, 1, 0, 2)
+        send(model, 1, 300, 1, magnitude=20, llrs=lambda word: [5] * 16)
+        if faulty:
+            for word in (0, 7, 18):
+                model.flip_bits(word % 16, word // 16, 0b101)
+        send(model, 1, 300, 0, magnitude=90, llrs=lambda word: [-6] * 16)
+        models.append(model)
+    clean, faulty = models
+    assert faulty.error == 1 << harq.ERR_ECC_UNCORRECTABLE
+    assert faulty.ring_read(harq.ADDR_TABLE + 1) == clean.ring_read(harq.ADDR_TABLE + 1)
+    assert faulty.ring_read(harq.ADDR_LENGTH + 1) == clean.ring_read(harq.ADDR_LENGTH + 1)
+    for codebook in range(harq.NUM_CODEBOOKS):
+        assert (faulty.ring_read(harq.ADDR_REFCOUNT + codebook)
+                == clean.ring_read(harq.ADDR_REFCOUNT + codebook))
+    differ = [(bank, row) for bank in range(16) for row in range(2)
+              if faulty.stored_word(bank, row) != clean.stored_word(bank, row)]
+    assert set(differ) <= {(0, 0), (7, 0), (2, 1)}
 
 
 # Table and codebooks
--- a/model/README.rst
+++ b/model/README.rst
@@ -46,11 +46,15 @@
 
     make -C model test
 
-All 40 tests pass. They cover the Hsiao column order, every single and
+All 53 tests pass. They cover the Hsiao column order, every single and
 double error, compression ties, rounding and saturation of the magnitude,
 each header check and its order, early ``in_sop``, orphan beats, lanes past
 the length, bank addressing, reference counts, commit refusal, core reset,
-and they replay every case file through the model.
+and they replay every case file through the model. In release 1.2 an
+uncorrectable word is an erasure, and the tests add every double and
+three-bit error against the syndrome table, check-bit faults, lane masking of
+erased words, new data over a faulty word and the padding word of an early
+close.
 
 Testbench cases
 ---------------
