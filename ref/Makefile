BUILD    ?= ../build/ref
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror

MODEL_SRC = vpu_ref.cpp
TEST_SRC  = tests/test_main.cpp tests/test_capture.cpp tests/test_deinterlace.cpp tests/test_format.cpp \
            tests/test_misc.cpp tests/test_compose.cpp tests/test_tally.cpp tests/test_loss.cpp

.PHONY: all test tool quality clean

all: $(BUILD)/libvpu_ref.a $(BUILD)/vpu_ref_tool $(BUILD)/vpu_ref_test $(BUILD)/vpu_quality

$(BUILD):
	mkdir -p $@

$(BUILD)/vpu_ref.o: vpu_ref.cpp vpu_ref.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libvpu_ref.a: $(BUILD)/vpu_ref.o
	ar rcs $@ $^

$(BUILD)/vpu_ref_tool: vpu_ref_tool.cpp $(BUILD)/libvpu_ref.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libvpu_ref.a -o $@

$(BUILD)/vpu_ref_test: $(TEST_SRC) tests/check.h vpu_ref.h $(BUILD)/libvpu_ref.a
	$(CXX) $(CXXFLAGS) -I. $(TEST_SRC) $(BUILD)/libvpu_ref.a -o $@

$(BUILD)/vpu_quality: quality_tool.cpp $(BUILD)/libvpu_ref.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libvpu_ref.a -o $@

tool: $(BUILD)/vpu_ref_tool

# Deinterlacer quality of the first and the current arithmetic, outside CI,
# with full jobs and then with intra jobs only
QUALITY_ARGS ?= --directions
QUALITY_SEQUENCES = $(addprefix $(BUILD)/quality/,static.y4m pan.y4m rotating_line.y4m chroma_edge.y4m)
quality: $(BUILD)/vpu_quality
	python3 ../tests/cases/deint_quality/make_sequences.py $(BUILD)/quality
	$(BUILD)/vpu_quality $(QUALITY_ARGS) $(QUALITY_SEQUENCES)
	$(BUILD)/vpu_quality --intra $(QUALITY_ARGS) $(QUALITY_SEQUENCES)

# Run inside the build folder, where the file tests leave their scratch files
test: $(BUILD)/vpu_ref_test
	cd $(BUILD) && ./vpu_ref_test

clean:
	rm -rf $(BUILD)
