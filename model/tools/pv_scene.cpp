// ============================================================================
// pv_scene.cpp
// Render a scene description into 10-bit frames
// ============================================================================
#include <sys/stat.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "pv/scene.hpp"

using namespace pv;

static void usage() {
  std::fprintf(stderr,
               "usage: pv_scene SCENE OUTDIR [-j THREADS] [--frames N]\n"
               "Writes OUTDIR/camC_NNNN.raw (little-endian uint16), truth.txt, layers.txt and scene.txt,\n"
               "and OUTDIR/layerC_NNNN.raw (one byte per pixel) for a camera with objects.\n");
}

int main(int argc, char** argv) {
  std::string scene_path, out_dir;
  int threads = 1;
  int frame_limit = -1;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "-j" && i + 1 < argc) {
      threads = std::atoi(argv[++i]);
    } else if (arg == "--frames" && i + 1 < argc) {
      frame_limit = std::atoi(argv[++i]);
    } else if (arg == "-h" || arg == "--help") {
      usage();
      return 0;
    } else if (scene_path.empty()) {
      scene_path = arg;
    } else if (out_dir.empty()) {
      out_dir = arg;
    } else {
      usage();
      return 2;
    }
  }
  if (scene_path.empty() || out_dir.empty() || threads < 1) {
    usage();
    return 2;
  }

  Scene scene;
  std::string error;
  if (!load_scene(scene_path, scene, error)) {
    std::fprintf(stderr, "pv_scene: %s\n", error.c_str());
    return 1;
  }
  if (frame_limit > 0 && frame_limit < scene.frames) scene.frames = frame_limit;
  mkdir(out_dir.c_str(), 0777);

  // Scene copy with the frame count actually rendered
  {
    std::ifstream in(scene_path);
    std::stringstream text;
    text << in.rdbuf();
    std::ofstream out(out_dir + "/scene.txt");
    out << text.str() << "\nframes = " << scene.frames << "\n";
    if (!out) {
      std::fprintf(stderr, "pv_scene: cannot write %s/scene.txt\n", out_dir.c_str());
      return 1;
    }
  }

  FILE* truth = std::fopen((out_dir + "/truth.txt").c_str(), "w");
  if (!truth) {
    std::fprintf(stderr, "pv_scene: cannot write %s/truth.txt\n", out_dir.c_str());
    return 1;
  }
  std::fprintf(truth, "# camera frame a11 a12 a21 a22 bx by (texture = A * pixel + b)\n");
  for (int c = 0; c < kCameras; ++c) {
    for (int f = 0; f < scene.frames; ++f) {
      Affine m = camera_transform(scene, c, f);
      std::fprintf(truth, "%d %d %.17g %.17g %.17g %.17g %.17g %.17g\n", c, f, m.a11, m.a12, m.a21,
                   m.a22, m.bx, m.by);
    }
  }
  std::fclose(truth);

  // One motion per layer and frame
  FILE* motions = std::fopen((out_dir + "/layers.txt").c_str(), "w");
  if (!motions) {
    std::fprintf(stderr, "pv_scene: cannot write %s/layers.txt\n", out_dir.c_str());
    return 1;
  }
  std::fprintf(motions, "# camera frame layer a11 a12 a21 a22 bx by (layer texture = A * pixel + b)\n");
  for (int c = 0; c < kCameras; ++c) {
    for (int f = 0; f < scene.frames; ++f) {
      for (int layer = 0; layer <= static_cast<int>(scene.camera[c].objects.size()); ++layer) {
        Affine m = layer_transform(scene, c, layer, f);
        std::fprintf(motions, "%d %d %d %.17g %.17g %.17g %.17g %.17g %.17g\n", c, f, layer, m.a11, m.a12, m.a21,
                     m.a22, m.bx, m.by);
      }
    }
  }
  if (std::fclose(motions) != 0) {
    std::fprintf(stderr, "pv_scene: cannot write %s/layers.txt\n", out_dir.c_str());
    return 1;
  }

  std::vector<std::string> failures(kCameras);
  auto render_camera = [&](int c) {
    Texture texture;
    if (scene.camera[c].texture == "procedural") texture.build(scene.camera[c].seed);
    std::vector<Texture> objects = build_object_textures(scene.camera[c]);
    bool layered = !objects.empty();
    std::vector<uint8_t> layers;
    for (int f = 0; f < scene.frames; ++f) {
      Frame frame = render_frame(scene, texture, objects, c, f, layered ? &layers : nullptr);
      char name[64];
      std::snprintf(name, sizeof name, "/cam%d_%04d.raw", c, f);
      std::string problem;
      if (!write_frame(out_dir + name, frame, problem)) {
        failures[c] = problem;
        return;
      }
      if (!layered) continue;
      std::snprintf(name, sizeof name, "/layer%d_%04d.raw", c, f);
      FILE* file = std::fopen((out_dir + name).c_str(), "wb");
      bool written = file && std::fwrite(layers.data(), 1, layers.size(), file) == layers.size();
      if (file) written = std::fclose(file) == 0 && written;
      if (!written) {
        failures[c] = "cannot write " + out_dir + name;
        return;
      }
    }
  };
  for (int first = 0; first < kCameras; first += threads) {
    std::vector<std::thread> workers;
    for (int c = first; c < first + threads && c < kCameras; ++c) workers.emplace_back(render_camera, c);
    for (std::thread& worker : workers) worker.join();
  }
  for (const std::string& failure : failures) {
    if (!failure.empty()) {
      std::fprintf(stderr, "pv_scene: %s\n", failure.c_str());
      return 1;
    }
  }
  std::printf("pv_scene: %d cameras x %d frames written to %s\n", kCameras, scene.frames, out_dir.c_str());
  return 0;
}
